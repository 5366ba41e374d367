ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/trace
SEED  ?= 1
RTL   := $(ROOT)/rtl/trace/trace_pkg.sv $(ROOT)/rtl/trace/trace_unit.sv

.PHONY: all lint sim planted fourstate synth pnr

all: lint sim planted fourstate

lint:
	verilator --lint-only -Wall --top-module trace_unit $(ROOT)/flow/lint.vlt \
	  $(ROOT)/rtl/trace/trace_pkg.sv $(ROOT)/rtl/wrap/asic/sram_dp.sv $(ROOT)/rtl/trace/trace_unit.sv

sim:
	tb/run.sh asic
	tb/run.sh fpga

# Every planted fault must make the testbench fail.
planted:
	tb/run.sh planted

# Icarus with the ASIC memory view. The break run reads a sample that was never written
# and must be caught.
fourstate:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/trace_x_tb.vvp -s trace_x_tb $(ROOT)/rtl/trace/trace_pkg.sv \
	  $(ROOT)/rtl/wrap/asic/sram_dp.sv $(ROOT)/rtl/trace/trace_unit.sv tb/trace_x_tb.sv
	vvp -n $(BUILD)/trace_x_tb.vvp > $(BUILD)/fourstate.log 2>&1; grep RESULT $(BUILD)/fourstate.log
	grep -q '^RESULT PASS' $(BUILD)/fourstate.log
	vvp -n $(BUILD)/trace_x_tb.vvp +break > $(BUILD)/fourstate-break.log 2>&1; \
	  grep -q '^RESULT FAIL' $(BUILD)/fourstate-break.log && echo "caught  fourstate break"

# OUT-OF-CONTEXT SYNTHESIS AND PLACE AND ROUTE
synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang $(ROOT)/rtl/trace/trace_pkg.sv $(ROOT)/rtl/wrap/fpga/sram_dp.sv $(ROOT)/rtl/trace/trace_unit.sv \
	  --top trace_unit; synth_ecp5 -nowidelut -top trace_unit -json $(BUILD)/synth/trace_unit.json; \
	  tee -o $(BUILD)/synth/utilization.txt stat"
	grep -E 'LUT4|CCU2C|TRELLIS_FF|DP16KD' $(BUILD)/synth/utilization.txt

pnr: synth
	mkdir -p $(BUILD)/pnr
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --threads 1 --seed $(SEED) \
	  --json $(BUILD)/synth/trace_unit.json --report $(BUILD)/pnr/report_s$(SEED).json \
	  -l $(BUILD)/pnr/pnr_s$(SEED).log > /dev/null 2>&1
	grep -E 'Max frequency|TRELLIS_SLICE|DP16KD' $(BUILD)/pnr/pnr_s$(SEED).log | tail -4
