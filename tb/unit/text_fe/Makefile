ROOT  := ../../..
BUILD := $(ROOT)/build/text_fe
RTL   := $(ROOT)/rtl/lane/text_cfg.sv $(ROOT)/rtl/lane/text_slot.sv $(ROOT)/rtl/lane/text_fe.sv
FREQ  ?= 135
SEED  ?= 1
TASKS ?= 400

export TMPDIR := /tmp

.PHONY: all lint sim timing

all: lint sim

lint:
	verilator --lint-only -Wall --top-module text_fe $(RTL)

sim:
	python3 run.py --tasks $(TASKS) --seed $(SEED) --model

$(BUILD)/text_fe.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang --top text_fe $(RTL); synth_ecp5 -nowidelut -top text_fe -json $@"

timing: $(BUILD)/text_fe.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
		--freq $(FREQ) --placer static --seed $(SEED) --threads 2 \
		--report $(BUILD)/report.json -l $(BUILD)/pnr.log
