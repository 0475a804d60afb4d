ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/combiner
CASES   := $(ROOT)/tests/cases/combiner
MODEL   := $(ROOT)/build/model/libnbfe_model.a
CC      ?= gcc
CFLAGS  := -O2 -std=c11 -Wall -Wextra -Werror -I$(ROOT)/model

RTL := $(addprefix $(ROOT)/rtl/, \
	nbfe_combiner.sv nbfe_combiner_reader.sv nbfe_combiner_fifo.sv nbfe_combiner_phase.sv nbfe_combiner_multiplier.sv \
	nbfe_rotator.sv nbfe_dmrs.sv nbfe_cordic.sv nbfe_sine.sv nbfe_sincos_table.sv \
	nbfe_clock_gate.sv) $(ROOT)/tb/cells/sg13g2_slgcp_1.sv
BENCH := tb_capture.sv tb_accumulator.sv tb_combiner.sv

# the Icarus run is four-state, so an unknown reaching a request fails there
test: $(BUILD)/physics.log $(BUILD)/bench.log $(BUILD)/bench_icarus.log
	@cat $(BUILD)/physics.log $(BUILD)/bench.log $(BUILD)/bench_icarus.log | awk ' \
		/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; found++ } \
		END { if (found != 3) { print "a result is missing"; failed++ } \
		      printf "%d passed, %d failed\n", passed, failed; exit failed != 0 }'

model:
	$(MAKE) -C $(ROOT)/model

$(BUILD)/combiner_cases: combiner_cases.c model
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) combiner_cases.c $(MODEL) -lm -o $@

$(BUILD)/physics.log: $(BUILD)/combiner_cases $(CASES)/physics.cases
	$(BUILD)/combiner_cases physics $(CASES)/physics.cases > $@ || true
	@cat $@

$(BUILD)/vectors.txt: $(BUILD)/combiner_cases $(CASES)/bench.cases
	$(BUILD)/combiner_cases vectors $(CASES)/bench.cases $@

$(BUILD)/obj/Vtb_combiner: $(RTL) $(BENCH)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_combiner -Mdir $(BUILD)/obj \
		$(RTL) $(BENCH) > $(BUILD)/verilator.log 2>&1 || (cat $(BUILD)/verilator.log; false)

$(BUILD)/bench.log: $(BUILD)/obj/Vtb_combiner $(BUILD)/vectors.txt
	$(BUILD)/obj/Vtb_combiner +vectors=$(BUILD)/vectors.txt > $@ 2>&1 || true
	@tail -n 25 $@

$(BUILD)/icarus.vvp: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s tb_combiner -o $@ $(RTL) $(BENCH)

$(BUILD)/bench_icarus.log: $(BUILD)/icarus.vvp $(BUILD)/vectors.txt
	vvp -n $(BUILD)/icarus.vvp +vectors=$(BUILD)/vectors.txt > $@ 2>&1 || true
	@tail -n 3 $@

clean:
	rm -rf $(BUILD)

.PHONY: test model clean
