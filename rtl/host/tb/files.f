rtl/common/nvt_pkg.sv
rtl/common/sync_bit.sv
rtl/common/clear_count.sv
rtl/common/pulse_sync.sv
rtl/common/cdc_reset_handshake.sv
rtl/common/async_fifo.sv
rtl/wrap/asic/sram_dp.sv
rtl/wrap/asic/sram_dc.sv
rtl/wrap/asic/io_cells.sv
rtl/wrap/asic/reset_buf.sv
rtl/wrap/asic/hk_div.sv
rtl/host/usb_fifo_if.sv
rtl/host/host_link.sv
rtl/host/regbus_decode.sv
rtl/host/mdio_master.sv
rtl/host/sys_regs.sv
rtl/host/conn_mgr.sv
rtl/host/event_counters.sv
rtl/host/host_stage.sv
rtl/top/reset_ctrl.sv
rtl/top/clock_monitor.sv
rtl/host/tb/usb_bridge_model.sv
rtl/host/tb/host_unit_tb.sv
