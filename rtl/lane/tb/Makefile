ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/lane
RTL    := $(ROOT)/rtl
TB     := $(RTL)/lane/tb
SIMFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD
SIMTIME  := timeout 600

COMMON := $(RTL)/common/nvt_pkg.sv $(RTL)/common/crc32c_pkg.sv $(RTL)/common/clear_count.sv $(RTL)/lane/lane_pkg.sv \
          $(RTL)/wrap/asic/sram_dp.sv
LANE   := $(RTL)/lane/lane_skid.sv $(RTL)/lane/lane_fifo.sv $(RTL)/lane/lane_crc.sv $(RTL)/lane/lane_ctx.sv \
          $(RTL)/lane/lane_wr.sv $(RTL)/lane/lane_stg.sv $(RTL)/lane/lane_post.sv \
          $(RTL)/lane/lane_pdu.sv $(RTL)/lane/lane_reasm.sv $(RTL)/lane/lane_core.sv
CASES  := inorder split reorder errors abort portdown minimum minimum_mixed decay full
SEED   ?= 1

.PHONY: test lint elab ooc crc wr post core

test: crc wr post core

crc:
	mkdir -p $(BUILD)
	verilator $(SIMFLAGS) --top-module tb_lane_crc -Mdir $(BUILD)/crc -o tb $(COMMON) $(LANE) $(TB)/tb_lane_crc.sv
	$(SIMTIME) $(BUILD)/crc/tb

wr:
	mkdir -p $(BUILD)
	verilator $(SIMFLAGS) --top-module tb_lane_wr -Mdir $(BUILD)/wr -o tb $(COMMON) $(LANE) $(TB)/stg_model.sv $(TB)/tb_lane_wr.sv
	$(SIMTIME) $(BUILD)/wr/tb

post:
	mkdir -p $(BUILD)
	verilator $(SIMFLAGS) --top-module tb_lane_post -Mdir $(BUILD)/post -o tb $(COMMON) $(LANE) $(TB)/tb_lane_post.sv
	$(SIMTIME) $(BUILD)/post/tb

core:
	mkdir -p $(BUILD)
	python3 $(TB)/lane_cases.py --out $(BUILD)/cases --seed $(SEED) $(CASES)
	verilator $(SIMFLAGS) --top-module tb_lane_core -Mdir $(BUILD)/core -o tb $(COMMON) $(LANE) $(TB)/stg_model.sv $(TB)/tb_lane_core.sv
	status=0; for c in $(CASES); do \
	  $(SIMTIME) $(BUILD)/core/tb +ops=$(BUILD)/cases/$$c.ops +exp=$(BUILD)/cases/$$c.exp || status=1; \
	done; exit $$status

lint:
	for top in lane_fifo lane_crc lane_ctx lane_wr lane_stg lane_post lane_pdu lane_reasm lane_core; do \
	  verilator --lint-only -Wall $(ROOT)/flow/lint.vlt $(COMMON) $(LANE) --top-module $$top || exit 1; \
	done

elab:
	yosys -q -p "read_slang $(COMMON:$(RTL)/wrap/asic/sram_dp.sv=$(RTL)/wrap/fpga/sram_dp.sv) $(LANE) --top lane_core"

ooc:
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang $(COMMON:$(RTL)/wrap/asic/sram_dp.sv=$(RTL)/wrap/fpga/sram_dp.sv) $(LANE) --top lane_core; \
	  synth_ecp5 -nowidelut -top lane_core -json $(BUILD)/ooc/lane_core.json; tee -o $(BUILD)/ooc/stat.txt stat"
	grep -q "TRELLIS_FF" $(BUILD)/ooc/stat.txt
	! grep -q "MULT18X18D" $(BUILD)/ooc/stat.txt
	! grep -q "conflicting drivers" $(BUILD)/ooc/synth.log
	nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static --freq 67 \
	  --json $(BUILD)/ooc/lane_core.json -l $(BUILD)/ooc/pnr.log
