ROOT  := ../../..
BUILD := $(ROOT)/build/text_fe
RTL   := $(ROOT)/rtl/lane/text_loader.sv $(ROOT)/rtl/lane/text_slot.sv $(ROOT)/rtl/lane/text_fe.sv
FREQ  ?= 135
SEED  ?= 1
TASKS ?= 400

export TMPDIR := /tmp

.PHONY: all lint sim timing timing-loader

all: lint sim

lint:
	verilator --lint-only -Wall --top-module text_fe $(ROOT)/sim/ecp5/DP16KD.v $(ROOT)/rtl/lane/text_slot.sv $(ROOT)/rtl/lane/text_fe.sv
	verilator --lint-only -Wall --top-module text_loader -GLANES=1 $(ROOT)/rtl/lane/text_loader.sv
	verilator --lint-only -Wall --top-module text_loader -GLANES=8 $(ROOT)/rtl/lane/text_loader.sv

sim:
	python3 run.py --tasks $(TASKS) --seed $(SEED) --model
	python3 run.py --tasks $(TASKS) --seed $(SEED) --shared

$(BUILD)/text_fe.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang --top text_fe $(ROOT)/rtl/lane/text_slot.sv $(ROOT)/rtl/lane/text_fe.sv; synth_ecp5 -nowidelut -top text_fe -json $@"

timing: $(BUILD)/text_fe.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
		--freq $(FREQ) --placer static --seed $(SEED) --threads 2 \
		--report $(BUILD)/report.json -l $(BUILD)/pnr.log

$(BUILD)/text_loader.json: $(ROOT)/rtl/lane/text_loader.sv
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth_loader.log -p "read_slang --top text_loader $<; synth_ecp5 -nowidelut -top text_loader -json $@"

timing-loader: $(BUILD)/text_loader.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
		--freq $(FREQ) --placer static --seed $(SEED) --threads 2 \
		--report $(BUILD)/report_loader.json -l $(BUILD)/pnr_loader.log
