SHELL := /bin/bash
export TMPDIR := /tmp
export PYTHONPATH := $(CURDIR)/model

BUILD    := build
TOP      := qf_card_top
RTL      := $(sort $(wildcard rtl/common/*.sv rtl/link/*.sv rtl/core/*.sv rtl/lane/*.sv rtl/eth/*.sv rtl/top/*.sv))
PRIMS    := $(sort $(wildcard sim/ecp5/*.v))
LPF      := constraints/qf_card.lpf
PINS     := constraints/pin_plan.csv
DEVICE   := --85k --package CABGA381
SPEED    ?= 8
SEED     := $(shell cat flow/seed)
SEEDS    := $(SEED) $(filter-out $(SEED),1 2 3)
FLOORPLAN ?= rams
STAGE    := python3 flow/stage.py
VERSIONS := $(BUILD)/tool_versions.txt

.PHONY: test lint pytest unit tb-smoke synth pack lpf-check mutants model full pnr ooc clean \
        tb-full tb-rate signoff signoff-netlist signoff-xprop signoff-coverage signoff-crossings signoff-delays signoff-hold \
        lut-depth

# ci: everything that runs on a clean checkout in about twenty minutes
test:
	@mkdir -p $(BUILD)
	python3 flow/run_checks.py $(BUILD)/checks --jobs 6 \
	  "tools=flow/check_tools.sh" \
	  "lint<tools=$(MAKE) --no-print-directory lint" \
	  "pytest<tools=$(MAKE) --no-print-directory pytest" \
	  "unit<tools=$(MAKE) --no-print-directory unit" \
	  "tb-smoke<tools=$(MAKE) --no-print-directory tb-smoke" \
	  "synth<tools=$(MAKE) --no-print-directory synth" \
	  "lpf-check<synth=$(MAKE) --no-print-directory lpf-check" \
	  "pack<synth=$(MAKE) --no-print-directory pack" \
	  "mutants<tools=$(MAKE) --no-print-directory mutants"

$(VERSIONS):
	@mkdir -p $(BUILD)
	{ yosys -V; nextpnr-ecp5 --version 2>&1; verilator --version; } > $@

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --timing $(PRIMS) $(RTL) --top-module $(TOP)

pytest:
	python3 -m pytest -q tests/model tests/flow

unit:
	bash tb/unit/run.sh

tb-smoke:
	bash tb/top/run.sh smoke

lpf-check: $(BUILD)/synth/$(TOP).json
	python3 flow/check_lpf.py --netlist $(BUILD)/synth/$(TOP).json $(LPF) $(PINS) constraints/clocks.csv

synth: $(BUILD)/synth/$(TOP).json

$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.tcl flow/ecp5_alu.v flow/trim_carry.py $(VERSIONS)
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth $(BUILD)/stamps --in $(RTL) flow/synth.tcl flow/ecp5_alu.v flow/trim_carry.py $(VERSIONS) \
	  --out $@ $(BUILD)/synth/$(TOP).pnr.json -- \
	  yosys -c flow/synth.tcl -l $(BUILD)/synth/yosys.log
	python3 flow/check_synth.py $(BUILD)/synth/yosys.log $(BUILD)/synth/stat.txt

lut-depth: $(BUILD)/synth/$(TOP).json
	python3 flow/lut_depth.py $< --out $(BUILD)/synth/lut_depth.txt

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $(BUILD)/synth/$(TOP).pnr.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack.log

mutants:
	python3 flow/mutants.py run flow/mutants.tsv

# outside ci: model check, full place and route, out-of-context timing
model:
	bash flow/install_full_deps.sh
	formal/murphi/run_models.sh $(BUILD)/murphi

# the full-size runs of a release, in one target
full: model pnr ooc tb-full tb-rate signoff signoff-delays signoff-hold

pnr: $(BUILD)/synth/$(TOP).json $(VERSIONS)
	bash flow/install_full_deps.sh
	python3 flow/pnr.py --speed $(SPEED) --seeds $(SEEDS) --json $(BUILD)/synth/$(TOP).pnr.json --lpf $(LPF) \
	  --floorplan $(FLOORPLAN) --out $(BUILD)/pnr

tb-full:
	bash tb/top/run.sh full

tb-rate:
	TB_CASE_TIMEOUT=$${TB_CASE_TIMEOUT:-3600} bash tb/top/run.sh rate

signoff: signoff-crossings signoff-xprop signoff-coverage signoff-netlist

signoff-netlist: $(BUILD)/synth/$(TOP).json
	bash flow/signoff/netlist_smoke.sh $<

signoff-xprop:
	bash flow/signoff/xprop.sh

signoff-coverage:
	bash flow/signoff/coverage.sh full

signoff-crossings: $(BUILD)/synth/$(TOP).json
	python3 flow/signoff/crossings.py --netlist $< --table flow/signoff/crossings.csv --out $(BUILD)/signoff/crossings.txt

signoff-delays: $(BUILD)/synth/$(TOP).json
	python3 flow/signoff/crossings.py --netlist $< --table flow/signoff/crossings.csv \
	  --routed $(BUILD)/pnr/seed$(SEED)/report.json --out $(BUILD)/signoff/delays.txt

signoff-hold: $(BUILD)/synth/$(TOP).json
	python3 flow/signoff/crossings.py --netlist $< --table flow/signoff/crossings.csv \
	  --out $(BUILD)/signoff/crossings.txt --destinations $(BUILD)/signoff/listed.txt
	HOLD_LPF=$(LPF) HOLD_SPEED=$(SPEED) HOLD_CROSSINGS=$(BUILD)/signoff/listed.txt HOLD_OUT=$(BUILD)/signoff/hold.txt \
	  nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --json $(BUILD)/pnr/seed$(SEED)/routed.json --lpf $(LPF) \
	  --run flow/signoff/hold.py --log $(BUILD)/signoff/hold.log -q

ooc:
	python3 flow/ooc.py --out $(BUILD)/ooc --speed $(SPEED)

clean:
	rm -rf $(BUILD)/*
