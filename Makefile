# Build, test and implementation targets. Every output goes under build/.

SHELL  := /bin/bash
BUILD  := build
DEVICE := --85k --package CABGA756 --speed 8
LPF    := constraints/nvt_top.lpf
SEED   ?= 4
SEEDS  ?= 1 2 3 4
CASE   ?= smoke

COMMON := $(shell cat rtl/files_common.f)
ASIC   := $(shell cat rtl/files_asic.f)
FPGA   := $(shell cat rtl/files_fpga.f)

.PHONY: lint sim sim-ci sim-long sim-sdtrain trace-check netlist-smoke coverage fourstate faults synth pack pnr timing paths bitstream model full ci clean

# LINT
# Verilator checks the common RTL with the ASIC view; slang elaborates the FPGA view.
lint:
	verilator --lint-only -Wall flow/lint.vlt $(COMMON) $(ASIC) --top-module nvt_top
	yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang --empty-blackboxes flow/ecp5_blackboxes.sv -f rtl/files_common.f \
	  -f rtl/files_fpga.f --top nvt_top; hierarchy -check"

# SIMULATION
# One case on both views with the reads compared, the CI list, the long runs, or the
# read-capture training over the range of round trips (FPGA view).
sim:
	tb/compare_views.sh tests/cases/$(CASE).traffic

sim-ci:
	flow/ci_sims.sh tb/ci_cases.txt 6

sim-long:
	flow/ci_sims.sh tb/long_cases.txt 3

sim-sdtrain:
	tb/sdtrain_sweep.sh

# The trace idle, armed and read back, three runs a view with the engine's events compared.
trace-check:
	tb/trace_check.sh

# NETLIST SMOKE
# The smoke case on the synthesized netlist and on the FPGA view's RTL, reads compared.
netlist-smoke:
	tb/netlist_smoke.sh tests/cases/smoke.traffic

# LINE COVERAGE
# The CI cases on both views with Verilator line coverage, merged and reported by unit.
coverage:
	flow/coverage.sh 6

# FOUR-STATE RUN
# Icarus on the FPGA view with the primitive models. The case's final reads are cut to
# connection 0 and queue 0, and tb/fourstate.sv cuts the two 100 us waits to 10 us. The
# planted unknown must be reported.
FOURSTATE := $(BUILD)/fourstate

fourstate:
	mkdir -p $(FOURSTATE)
	python3 -m refmodel.gen tests/cases/fourstate.traffic -o $(FOURSTATE)/case --data-limit 512 > $(FOURSTATE)/gen.log
	awk '/^# FINAL CHECKS/ {final = 1} final && /^R 0[13]/ && !/^R 0[13]00[01]/ {next} {print}' \
	  $(FOURSTATE)/case/host.script > $(FOURSTATE)/host.script
	mv $(FOURSTATE)/host.script $(FOURSTATE)/case/host.script
	iverilog -g2012 -o $(FOURSTATE)/tb.vvp -s tb_top -s tb_fourstate -DTB_VIEW_FPGA -DTB_FOURSTATE -Itb -Irtl/common \
	  -f rtl/files_common.f -f rtl/files_fpga.f tb/prims/*.sv tb/rgmii_phy_model.sv tb/mdio_phy_model.sv tb/sdram_model.sv \
	  tb/usb_bridge_model.sv tb/engine_log.sv tb/reset_checks.sv tb/tb_top.sv tb/fourstate.sv > $(FOURSTATE)/compile.log 2>&1
	vvp -n $(FOURSTATE)/tb.vvp +case_dir=$(FOURSTATE)/case > $(FOURSTATE)/run.log 2>&1; status=$$?; \
	  grep -E 'FAIL|passed|four-state' $(FOURSTATE)/run.log | head -30; \
	  test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(FOURSTATE)/run.log && \
	  grep -q '^four-state watch: 0 unknown' $(FOURSTATE)/run.log
	vvp -n $(FOURSTATE)/tb.vvp +case_dir=$(FOURSTATE)/case +fourstate_plant +timeout_us=20 \
	  > $(FOURSTATE)/plant.log 2>&1; grep -q 'FAIL unknown output led = x' $(FOURSTATE)/plant.log && \
	  echo "caught  planted unknown on led[3]"

# PLANTED FAULTS
# Every row of tests/cases/faults.txt on its own copy of the design, two at a time.
faults:
	python3 flow/faults.py run --jobs 2 --logs $(BUILD)/faults

# SYNTHESIS AND PACKING
# A stage runs again when the content of its inputs or the tool version changes, not their
# dates, because a new checkout gets new dates while build/ may be kept.
SYNTH_INPUTS := $(COMMON) $(FPGA) flow/synth.ys flow/ecp5_blackboxes.sv

$(BUILD)/synth/nvt_top.json: synth

synth:
	mkdir -p $(BUILD)/synth
	{ sha256sum $(SYNTH_INPUTS); yosys -V; } > $(BUILD)/synth/inputs.new
	if cmp -s $(BUILD)/synth/inputs.new $(BUILD)/synth/inputs.sha && [ -s $(BUILD)/synth/nvt_top.json ]; then \
	  echo "synth: inputs unchanged, netlist kept"; \
	else \
	  rm -f $(BUILD)/synth/inputs.sha && \
	  yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys && \
	  mv $(BUILD)/synth/inputs.new $(BUILD)/synth/inputs.sha; \
	fi

pack: synth
	mkdir -p $(BUILD)/pnr
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/nvt_top.json --lpf $(LPF) --pack-only -l $(BUILD)/pnr/pack.log

# PLACE AND ROUTE, seeds side by side
# SEED is the committed seed, drawn in the placement picture and packed by make bitstream.
# router1, because router2 stops converging at about 10,000 overused wires on this image
# while router1 finishes it in 20 to 30 minutes. The analytic placer (heap) gave more margin
# than the static one on the same netlist and seed. Three threads a seed keep four seeds
# inside the machine's cores. flow/floorplan.py gives each unit a run of neighbouring block
# RAM sites, which the placer left scattered over all four rows with 182 of 208 in use.
PNR_FLAGS := $(DEVICE) --lpf $(LPF) --pre-place flow/floorplan.py --placer heap --router router1 \
  --threads 3

pnr: synth
	mkdir -p $(BUILD)/pnr
	{ sha256sum $(BUILD)/synth/nvt_top.json $(LPF) flow/floorplan.py; echo $(PNR_FLAGS) --sdf $(SEEDS); nextpnr-ecp5 --version; } \
	  > $(BUILD)/pnr/inputs.new 2>&1
	if cmp -s $(BUILD)/pnr/inputs.new $(BUILD)/pnr/inputs.sha; then \
	  echo "pnr: inputs unchanged, routed results kept"; \
	else \
	  rm -f $(BUILD)/pnr/inputs.sha $(BUILD)/pnr/rc_s*; \
	  for s in $(SEEDS); do \
	    ( nextpnr-ecp5 $(PNR_FLAGS) --json $(BUILD)/synth/nvt_top.json --seed $$s \
	        --write $(BUILD)/pnr/routed_s$$s.json --sdf $(BUILD)/pnr/routed_s$$s.sdf \
	        --report $(BUILD)/pnr/report_s$$s.json \
	        --detailed-timing-report --textcfg $(BUILD)/pnr/nvt_top_s$$s.config \
	        -l $(BUILD)/pnr/pnr_s$$s.log > /dev/null 2>&1; echo $$? > $(BUILD)/pnr/rc_s$$s ) & \
	  done; wait; \
	  mv $(BUILD)/pnr/inputs.new $(BUILD)/pnr/inputs.sha; \
	fi
	set -o pipefail; python3 flow/pnr_summary.py $(BUILD)/pnr $(SEEDS) | tee $(BUILD)/pnr/summary.txt
	python3 flow/placement_png.py $(BUILD)/pnr/routed_s$(SEED).json $(BUILD)/pnr/placement.png

# ROUTED TIMING
# Fmax, hold and clock crossings of every seed, judged by the release rule.
timing:
	set -o pipefail; python3 flow/timing_check.py $(BUILD)/pnr $(SEEDS) --committed $(SEED) --release \
	  | tee $(BUILD)/pnr/timing.txt

# PLACED TIMING
# The worst paths of every clock from the placement alone, with nextpnr's estimated routing
# delays. The placing run writes the SDF itself, because one written from the netlist read
# back in carries wrong carry delays.
paths: synth
	mkdir -p $(BUILD)/placed
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --pre-place flow/floorplan.py --placer static --threads 2 --seed $(SEED) \
	  --json $(BUILD)/synth/nvt_top.json --no-route --write $(BUILD)/placed/placed.json \
	  --sdf $(BUILD)/placed/placed.sdf -l $(BUILD)/placed/place.log
	set -o pipefail; python3 flow/worst_paths.py $(BUILD)/placed/placed.json $(BUILD)/placed/placed.sdf \
	  --log $(BUILD)/placed/place.log --rtl rtl/files_common.f --rtl rtl/files_fpga.f \
	  | tee $(BUILD)/placed/worst_paths.txt
	python3 flow/worst_paths.py $(BUILD)/placed/placed.json $(BUILD)/placed/placed.sdf --skip-resets \
	  --rtl rtl/files_common.f --rtl rtl/files_fpga.f > $(BUILD)/placed/worst_data_paths.txt

bitstream: $(BUILD)/pnr/nvt_top_s$(SEED).config
	ecppack --compress $< $(BUILD)/nvt_top.bit

# PROTOCOL MODELS
model:
	$(MAKE) -C model

full: lint synth pnr timing bitstream sim-long netlist-smoke coverage model

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/sim
