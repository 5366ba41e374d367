rtl/wrap/asic/sram_dp.sv
rtl/wrap/asic/sram_dc.sv
rtl/wrap/asic/clk_gate.sv
rtl/wrap/asic/reset_buf.sv
rtl/wrap/asic/hk_div.sv
rtl/wrap/asic/io_cells.sv
rtl/wrap/asic/plls.sv
rtl/wrap/asic/staging_mem.sv
