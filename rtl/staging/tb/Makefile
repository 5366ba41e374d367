ROOT    ?= ../../..
BUILD   ?= $(ROOT)/build/sdram
VFLAGS  := --binary --timing --timescale 1ns/1ps -Wno-TIMESCALEMOD -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SYMRSVDWORD --no-sched-zero-delay --top-module tb_staging

COMMON  := $(ROOT)/rtl/common/nvt_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_sync.sv \
           $(ROOT)/rtl/common/cdc_reset_handshake.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/staging/stg_pkg.sv $(ROOT)/rtl/staging/stg_port.sv
SDRAM   := $(ROOT)/rtl/staging/stg_seq.sv $(ROOT)/rtl/staging/stg_arbiter.sv \
           $(ROOT)/rtl/staging/sdram_ctrl.sv $(ROOT)/rtl/staging/stg_phase.sv $(ROOT)/rtl/staging/stg_train.sv $(ROOT)/rtl/staging/stg_sdram_side.sv
FPGA    := $(COMMON) $(ROOT)/rtl/wrap/fpga/sram_dc.sv $(ROOT)/rtl/wrap/asic/io_cells.sv $(SDRAM) \
           $(ROOT)/rtl/wrap/fpga/staging_mem.sv sdram_resp.sv tb_staging.sv
ASIC    := $(COMMON) $(ROOT)/rtl/wrap/asic/sram_dc.sv $(ROOT)/rtl/wrap/asic/staging_mem.sv tb_staging.sv

.PHONY: all fpga asic model

all: fpga asic model

$(BUILD)/fpga/Vtb_staging: $(FPGA)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/fpga $(FPGA)

$(BUILD)/model/Vtb_staging: $(FPGA) $(ROOT)/tb/sdram_model.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -DPROJECT_SDRAM_MODEL -Mdir $(BUILD)/model $(FPGA) $(ROOT)/tb/sdram_model.sv

$(BUILD)/asic/Vtb_staging: $(ASIC)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -DASIC_VIEW -Mdir $(BUILD)/asic $(ASIC)

fpga: $(BUILD)/fpga/Vtb_staging
	$(BUILD)/fpga/Vtb_staging +seed=1

model: $(BUILD)/model/Vtb_staging
	$(BUILD)/model/Vtb_staging +seed=5

asic: $(BUILD)/asic/Vtb_staging
	$(BUILD)/asic/Vtb_staging +seed=1 +stg_latency=1 +stg_jitter=0 +reset_len=20000
	$(BUILD)/asic/Vtb_staging +seed=2 +stg_latency=4 +stg_jitter=0 +reset_len=20000
	$(BUILD)/asic/Vtb_staging +seed=3 +stg_latency=20 +stg_jitter=30 +reset_len=20000
	$(BUILD)/asic/Vtb_staging +seed=4 +stg_latency=100 +stg_jitter=200 +reset_len=20000

# Each check must fire on its own fault: name of the fault, then the tag it must raise.
INJECT := late:reset perm:lane wdata:wdata trcd:sdram refresh:sdram data:data order:order chanorder:chanorder ack:ack abort:abort hang:hang ready:reset orphan:hang stray:epoch

.PHONY: inject
inject: $(BUILD)/fpga/Vtb_staging
	@for pair in $(INJECT); do \
	  fault=$${pair%%:*}; tag=$${pair##*:}; \
	  $(BUILD)/fpga/Vtb_staging +seed=1 +requests=100 +inject=$$fault > $(BUILD)/inject_$$fault.log 2>&1; \
	  if grep -q "ERROR \[$$tag\]" $(BUILD)/inject_$$fault.log && grep -q "^FAIL" $(BUILD)/inject_$$fault.log; then \
	    echo "fault $$fault: check $$tag fired"; \
	  else \
	    echo "fault $$fault: check $$tag did not fire"; exit 1; \
	  fi; \
	done
