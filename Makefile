# ilish-mxp build and test entry points
SHELL := /bin/bash
BUILD := build
PYTHON ?= python3

RTL_ALL := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
PACKAGES := rtl/ilish_pkg.sv rtl/fc_pkg.sv $(filter-out rtl/ilish_pkg.sv rtl/fc_pkg.sv,$(filter %_pkg.sv,$(RTL_ALL)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES) $(wildcard rtl/sim/*.sv),$(RTL_ALL))
SIM_MODELS := $(sort $(wildcard rtl/sim/*.sv))
LPF := constraints/ilish_top.lpf
DEVICE := --85k --package CABGA554 --speed 8
SEEDS ?= 1 2 3 4
COMMITTED_SEED := 1

.PHONY: all test lint pins budgets synth pack ooc pnr size floorplan netlist release model share full results clean rtl-list

all: test

# CI entry point; make release adds the slow checks of tests/checks_release.txt
TEST_JOBS ?= $(shell n=$$(nproc 2> /dev/null || echo 8); echo $$(( n > 12 ? 12 : n )))
TEST_LISTS ?= tests/checks.txt
test:
	$(PYTHON) scripts/run_checks.py --jobs $(TEST_JOBS) $(foreach list,$(TEST_LISTS),--list $(list))

rtl-list:
	@echo $(RTL)

lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module ilish_top $(SIM_MODELS) $(RTL)

pins:
	$(PYTHON) scripts/pin_check.py

budgets:
	$(PYTHON) scripts/budgets.py

# whole-design synthesis and packing
$(BUILD)/synth/ilish_top.json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	$(PYTHON) scripts/stage.py synth --in $(RTL) flow/synth.tcl --out $@ -- \
	  env ILISH_RTL="$(RTL)" yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@# Yosys carries on after an ABC crash with the mapping it had, so a crash is caught here
	@! grep -m 3 -E "^ABC: .*(Assertion .* failed|Segmentation fault|Aborted)" $(BUILD)/synth/synth.log \
	  || { echo "synthesis: ABC crashed (build/synth/synth.log)"; rm -f $@; exit 1; }
	@# opt_merge folds a kept flop into an equal one without keep, so each listed copy is checked
	@$(PYTHON) scripts/kept_copies.py $@ flow/copies.txt > $(BUILD)/synth/kept_copies.txt \
	  || { cat $(BUILD)/synth/kept_copies.txt; echo "synthesis: a register copy was merged"; rm -f $@; exit 1; }

synth: $(BUILD)/synth/ilish_top.json

pack: $(BUILD)/synth/ilish_top.json
	$(PYTHON) scripts/stage.py pack --in $< $(LPF) --out $(BUILD)/pack/pack.log -- \
	  bash flow/pack.sh $<

# every unit placed and timed alone, a third above its own clocks
ooc:
	bash flow/ooc.sh

# full-size place and route, every seed side by side
pnr: $(BUILD)/synth/ilish_top.json
	$(PYTHON) scripts/stage.py pnr --in $< $(LPF) flow/pnr.sh --out $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json) -- \
	  bash flow/pnr.sh "$(SEEDS)" $<

# per-unit size with every unit kept, written to build/size/size.rst for doc/size.rst
size: $(BUILD)/synth/ilish_top.json
	mkdir -p $(BUILD)/size
	$(PYTHON) scripts/stage.py size --in $(RTL) flow/size.tcl --out $(BUILD)/size/stat.json $(BUILD)/size/ilish_top.json -- \
	  env ILISH_RTL="$(RTL)" SIZE_OUT=$(BUILD)/size yosys -q -l $(BUILD)/size/size.log -c flow/size.tcl
	$(PYTHON) scripts/size_table.py $(BUILD)/size/stat.json $(BUILD)/size/ilish_top.json $(BUILD)/synth/utilization.txt \
	  --rst $(BUILD)/size/size.rst

# routed delays of the committed seed read back by nextpnr, then the floorplan document
ROUTED := $(BUILD)/pnr/seed$(COMMITTED_SEED)
floorplan:
	ROUTE_DELAYS_OUT=$(ROUTED)/arcs.tsv nextpnr-ecp5 $(DEVICE) --json $(ROUTED)/routed.json \
	  --lpf $(LPF) --run scripts/route_delays.py > $(ROUTED)/route_delays.log 2>&1
	mkdir -p $(BUILD)/pnr
	$(PYTHON) scripts/floorplan.py $(ROUTED) --source "seed $(COMMITTED_SEED) of the release run" --rst $(BUILD)/pnr/floorplan.rst

# every release check side by side, one summary in build/release/summary.md
release:
	SEEDS="$(SEEDS)" COMMITTED_SEED=$(COMMITTED_SEED) bash scripts/release.sh

# smoke on the synthesized netlist, then on a copy with a planted fault
netlist: $(BUILD)/synth/ilish_top.json
	bash tests/top/netlist/run.sh
	bash tests/top/netlist/run.sh --plant

model:
	$(MAKE) -C model/murphi

share:
	$(MAKE) -C model/cpp share

# full-length testbench runs on the 5 km line, their record tables, then coverage
TOP_BUILD ?= $(CURDIR)/$(BUILD)/top
# coverage runs even when a full-length run failed, and the target then fails
full:
	JOBS=4 BUILD_JOBS=4 TOP_BUILD=$(TOP_BUILD) bash tests/top/run.sh --full; status=$$?; \
	  $(PYTHON) runs/full/record.py $(TOP_BUILD)/logs | tee $(TOP_BUILD)/full_record.md; \
	  record=$${PIPESTATUS[0]}; \
	  JOBS=6 BUILD_JOBS=4 TEST_TIMEOUT=5400 TOP_BUILD=$(TOP_BUILD) bash tests/top/run.sh --coverage; \
	  coverage=$$?; \
	  [[ $$status -eq 0 && $$record -eq 0 && $$coverage -eq 0 ]]

# every result in runs/ from committed files
results: release model share

clean:
	rm -rf $(BUILD)/*
