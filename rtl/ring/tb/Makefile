ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/ring/tb
RTL   := $(addprefix $(ROOT)/rtl/,common/nvt_pkg.sv common/crc32c_pkg.sv common/clear_count.sv \
           ring/ring_pkg.sv ring/ring_fifo.sv ring/ring_post.sv ring/ring_array.sv \
           ring/ring_side.sv ring/ring_reader.sv ring/ring_consumer.sv ring/ring_regs.sv \
           ring/ring_mgr.sv)
VFLAGS := --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module ring_tb

BREAKS := owner sqe side tail ecc ecc-arm ecc-take ecc-double ecc-double-off refuse \
          head-move head-busy signature consumed mismatch abort rate owner-lane clash bank read-bank \
          lost-mark lost-count lost-signature lost-lazy owner-unbind head-copy

.PHONY: all lint sim sim-asic sim-fpga breaks fourstate clean
all: lint sim breaks fourstate

lint:
	verilator --lint-only -Wall --top-module ring_mgr lint.vlt $(RTL) \
	  $(ROOT)/rtl/wrap/asic/sram_dp.sv

$(BUILD)/%/ring_tb: $(RTL) ring_tb.sv lint.vlt
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/$* lint.vlt $(RTL) $(ROOT)/rtl/wrap/$*/sram_dp.sv \
	  ring_tb.sv -o ring_tb > $(BUILD)/$*.build.log 2>&1 || (cat $(BUILD)/$*.build.log; false)

sim: sim-asic sim-fpga

sim-asic sim-fpga: sim-%: $(BUILD)/%/ring_tb
	@$(BUILD)/$*/ring_tb > $(BUILD)/$*.log 2>&1; status=$$?; grep -E '^(CHECK|RESULT)' $(BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q '^RESULT PASS' $(BUILD)/$*.log

# Every fault must make the run fail and name the check or assertion that caught it.
breaks: $(BUILD)/asic/ring_tb
	@missed=0; for b in $(BREAKS); do \
	  $(BUILD)/asic/ring_tb +break=$$b > $(BUILD)/break-$$b.log 2>&1; status=$$?; \
	  caught=$$(grep -E '^CHECK .* FAIL|Assertion failed|%Error' $(BUILD)/break-$$b.log | head -1); \
	  if [ $$status -ne 0 ] && [ -n "$$caught" ]; then echo "caught  $$b: $$caught"; \
	  else echo "MISSED  $$b"; missed=1; fi; \
	done; test $$missed -eq 0

# Icarus, four-state, with the ASIC memory view; the forced unknown must be caught.
fourstate:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/ring_x_tb.vvp -s ring_x_tb $(RTL) $(ROOT)/rtl/wrap/asic/sram_dp.sv \
	  ring_x_tb.sv
	vvp -n $(BUILD)/ring_x_tb.vvp > $(BUILD)/fourstate.log 2>&1; grep RESULT $(BUILD)/fourstate.log
	grep -q '^RESULT PASS' $(BUILD)/fourstate.log
	vvp -n $(BUILD)/ring_x_tb.vvp +break > $(BUILD)/fourstate-break.log 2>&1; \
	  grep -q '^RESULT FAIL' $(BUILD)/fourstate-break.log && echo "caught  fourstate break"

clean:
	rm -rf $(BUILD)
