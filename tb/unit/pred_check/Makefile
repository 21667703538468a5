ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/pred_check
PARTS  := $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/lane/result_fifo.sv \
          $(filter-out %/pred_check.sv,$(wildcard $(ROOT)/rtl/lane/pred_*.sv))
RTL    := $(PARTS) $(ROOT)/rtl/lane/pred_check.sv
SEEDS  ?= 1 2 3 4
COLUMNAR_SEEDS ?= 31 32 33
TASKS  ?= 40
SEED   ?= 1
export TMPDIR := /tmp

.PHONY: all lint sim icarus mutant mutant_columnar mutant_counter synth timing clean

all: lint sim icarus mutant mutant_columnar mutant_counter

lint:
	verilator --lint-only -Wall --top-module pred_check $(RTL)

$(BUILD)/obj/Vtb_pred_check: $(RTL) tb_pred_check.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -O2 -j 2 --top-module tb_pred_check \
		-Mdir $(BUILD)/obj $(RTL) tb_pred_check.sv

sim: $(BUILD)/obj/Vtb_pred_check
	set -e; for seed in $(SEEDS); do \
		python3 gen_cases.py --seed $$seed --tasks $(TASKS) $(BUILD)/stim_$$seed.txt $(BUILD)/expect_$$seed.txt; \
		$(BUILD)/obj/Vtb_pred_check +stim=$(BUILD)/stim_$$seed.txt +out=$(BUILD)/out_$$seed.txt > $(BUILD)/sim_$$seed.log; \
		python3 compare.py $(BUILD)/expect_$$seed.txt $(BUILD)/out_$$seed.txt; \
	done
	set -e; for seed in $(COLUMNAR_SEEDS); do \
		python3 gen_cases.py --columnar --seed $$seed --tasks $(TASKS) $(BUILD)/stim_$$seed.txt $(BUILD)/expect_$$seed.txt; \
		$(BUILD)/obj/Vtb_pred_check +stim=$(BUILD)/stim_$$seed.txt +out=$(BUILD)/out_$$seed.txt > $(BUILD)/sim_$$seed.log; \
		python3 compare.py $(BUILD)/expect_$$seed.txt $(BUILD)/out_$$seed.txt; \
	done
	python3 gen_cases.py --abort-full --seed 7 --tasks 4 $(BUILD)/stim_abort.txt $(BUILD)/expect_abort.txt
	$(BUILD)/obj/Vtb_pred_check +stim=$(BUILD)/stim_abort.txt +out=$(BUILD)/out_abort.txt > $(BUILD)/sim_abort.log
	python3 compare.py $(BUILD)/expect_abort.txt $(BUILD)/out_abort.txt
	python3 gen_cases.py --drain-abort --seed 9 --tasks 24 $(BUILD)/stim_drain.txt $(BUILD)/expect_drain.txt
	$(BUILD)/obj/Vtb_pred_check +stim=$(BUILD)/stim_drain.txt +out=$(BUILD)/out_drain.txt > $(BUILD)/sim_drain.log
	python3 compare.py $(BUILD)/expect_drain.txt $(BUILD)/out_drain.txt

# four-state run, unknown control outputs after reset fail it
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb $(RTL) tb_pred_check.sv
	python3 gen_cases.py --seed 11 --tasks 8 $(BUILD)/icarus/stim.txt $(BUILD)/icarus/expect.txt
	vvp -n $(BUILD)/icarus/tb +stim=$(BUILD)/icarus/stim.txt +out=$(BUILD)/icarus/out.txt > $(BUILD)/icarus/sim.log
	python3 compare.py $(BUILD)/icarus/expect.txt $(BUILD)/icarus/out.txt

# a planted fault (no separator dropped for rows without a projected field) must fail
MUTANT := $(BUILD)/mutant
mutant:
	mkdir -p $(MUTANT)
	sed 's/p1_extra\[b\] = seen ? rem_local : unseen_length;/p1_extra[b] = rem_local;/' \
		$(ROOT)/rtl/lane/pred_check.sv > $(MUTANT)/pred_check.sv
	! cmp -s $(ROOT)/rtl/lane/pred_check.sv $(MUTANT)/pred_check.sv
	verilator --binary --timing -Wno-fatal -O2 -j 2 --top-module tb_pred_check -Mdir $(MUTANT)/obj \
		$(PARTS) $(MUTANT)/pred_check.sv \
		tb_pred_check.sv > $(MUTANT)/build.log 2>&1
	python3 gen_cases.py --seed 1 --tasks $(TASKS) $(MUTANT)/stim.txt $(MUTANT)/expect.txt
	$(MUTANT)/obj/Vtb_pred_check +stim=$(MUTANT)/stim.txt +out=$(MUTANT)/out.txt > $(MUTANT)/sim.log
	if python3 compare.py $(MUTANT)/expect.txt $(MUTANT)/out.txt; then \
		echo "FAIL planted fault not detected"; exit 1; \
	else echo "PASS planted fault detected"; fi

# a planted fault (no further close for a columnar row that passes two boundaries) must fail
COLUMNAR_MUTANT := $(BUILD)/mutant_columnar
mutant_columnar:
	mkdir -p $(COLUMNAR_MUTANT)
	sed 's/assign cut_close = cut_state == 2.d1 && commit_over/assign cut_close = cut_state == 2'"'"'d1 \&\& 1'"'"'b0/' \
		$(ROOT)/rtl/lane/pred_check.sv > $(COLUMNAR_MUTANT)/pred_check.sv
	! cmp -s $(ROOT)/rtl/lane/pred_check.sv $(COLUMNAR_MUTANT)/pred_check.sv
	verilator --binary --timing -Wno-fatal -O2 -j 2 --top-module tb_pred_check -Mdir $(COLUMNAR_MUTANT)/obj \
		$(PARTS) $(COLUMNAR_MUTANT)/pred_check.sv \
		tb_pred_check.sv > $(COLUMNAR_MUTANT)/build.log 2>&1
	python3 gen_cases.py --columnar --seed 31 --tasks $(TASKS) $(COLUMNAR_MUTANT)/stim.txt $(COLUMNAR_MUTANT)/expect.txt
	-$(COLUMNAR_MUTANT)/obj/Vtb_pred_check +stim=$(COLUMNAR_MUTANT)/stim.txt +out=$(COLUMNAR_MUTANT)/out.txt \
		> $(COLUMNAR_MUTANT)/sim.log
	if python3 compare.py $(COLUMNAR_MUTANT)/expect.txt $(COLUMNAR_MUTANT)/out.txt; then \
		echo "FAIL planted fault not detected"; exit 1; \
	else echo "PASS planted fault detected"; fi

# a planted fault (lane counters of 12 bits, which wrap before the management block
# expects) must fail; seed 4 counts more than 4,095 rows
COUNTER_MUTANT := $(BUILD)/mutant_counter
mutant_counter:
	mkdir -p $(COUNTER_MUTANT)
	sed 's/localparam int COUNT_BITS = 16;/localparam int COUNT_BITS = 12;/' \
		$(ROOT)/rtl/lane/pred_check.sv > $(COUNTER_MUTANT)/pred_check.sv
	! cmp -s $(ROOT)/rtl/lane/pred_check.sv $(COUNTER_MUTANT)/pred_check.sv
	verilator --binary --timing -Wno-fatal -O2 -j 2 --top-module tb_pred_check -Mdir $(COUNTER_MUTANT)/obj \
		$(PARTS) $(COUNTER_MUTANT)/pred_check.sv tb_pred_check.sv > $(COUNTER_MUTANT)/build.log 2>&1
	python3 gen_cases.py --seed 4 --tasks $(TASKS) $(COUNTER_MUTANT)/stim.txt $(COUNTER_MUTANT)/expect.txt
	$(COUNTER_MUTANT)/obj/Vtb_pred_check +stim=$(COUNTER_MUTANT)/stim.txt +out=$(COUNTER_MUTANT)/out.txt \
		> $(COUNTER_MUTANT)/sim.log
	if python3 compare.py $(COUNTER_MUTANT)/expect.txt $(COUNTER_MUTANT)/out.txt; then \
		echo "FAIL planted fault not detected"; exit 1; \
	else echo "PASS planted fault detected"; fi

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top pred_check; \
		synth_ecp5 -nowidelut -top pred_check -json $(BUILD)/pred_check.json; stat"

timing: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap --seed $(SEED) \
		--json $(BUILD)/pred_check.json --pre-pack clocks.py --threads 2 \
		--report $(BUILD)/report.json -l $(BUILD)/pnr.log

clean:
	rm -rf $(BUILD)
