`verilator_config
// Register slaves decode only the address bits of their own region
lint_off -rule UNUSEDSIGNAL -file "*rtl/*" -match "*'rb_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/nvt_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
lint_off -rule SYMRSVDWORD
lint_off -rule DECLFILENAME
lint_off -rule TIMESCALEMOD
lint_off -rule PINCONNECTEMPTY
// The frame FIFO samples the receive reset through a synchronizer on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/lane/lane.sv" -match "*rx_rst_n*"
// The host link takes the USB reset through a synchronizer on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/top/nvt_top.sv" -match "*usb_dom_rst_n*"
// The ASIC view of the output register has no power-up value to choose
lint_off -rule UNUSEDPARAM -file "*rtl/wrap/asic/io_cells.sv" -match "*IDLE_HIGH*"
