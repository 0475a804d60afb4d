SHELL    := /bin/bash
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    := $(ROOT)/build/bench_faults
PDK_ROOT ?= /opt/pdk
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON   ?= python3

RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
# the runs take the core period that sign-off gives the bench, design.json's core_clk
PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('$(ROOT)/design.json'))['clocks'][0]['period_ns'])")
CELLS := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
         $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
         $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
ENGINES := $(ROOT)/tb/nbfe_tb_symbols.sv $(ROOT)/tb/nbfe_tb_exact.sv
COPIES  := $(BUILD)/nbfe_tb_symbols.sv $(BUILD)/nbfe_tb_exact.sv
BENCH   := $(ROOT)/tb/nbfe_tb_pkg.sv $(ROOT)/tb/nbfe_tb.sv

VERILATOR := verilator --binary --timing -Wno-fatal --assert -DFUNCTIONAL -j 4 --timescale 1ns/1ps -I$(ROOT)/rtl

.PHONY: faults clean

# every expectation of both scenario engines, made wrong in turn, must fail its run with BENCH FAIL, and the
# unchanged runs of the sign-off list must end with BENCH PASS. A run that prints the other verdict, both of them,
# or none within FAULT_SECONDS counts as not as expected. FAULT_JOBS runs go side by side, each into its own log.
# FAULTS can name a few fault numbers, which then run alone without the unchanged runs.
FAULT_JOBS    ?= 4
FAULT_SECONDS ?= 300
FAULTS        ?=

faults: $(BUILD)/obj/Vnbfe_tb
	@rm -rf $(BUILD)/runs $(BUILD)/results.txt; mkdir -p $(BUILD)/runs
	@set -o pipefail; { if [ -z "$(FAULTS)" ]; then grep -v '^ *$$' $(ROOT)/tb/runs.txt | sed 's/^/0 /'; cat $(BUILD)/list.txt; \
	   else for n in $(FAULTS); do grep "^$$n " $(BUILD)/list.txt || { echo "fault $$n is not listed" >&2; exit 1; }; done; fi; } \
	    | awk '{ printf "%03d %s\n", NR, $$0 }' > $(BUILD)/runs/list.txt
	@cd $(ROOT) && xargs -P $(FAULT_JOBS) -L 1 bash -c 'log=$(BUILD)/runs/$$0.log; \
	    timeout $(FAULT_SECONDS) $(BUILD)/obj/Vnbfe_tb "$${@:2}" +fault=$$1 +period_ns=$(PERIOD) > $$log 2>&1; \
	    echo "fault $$1 $${*:2}: $$(grep -B 1 -m 1 -E "^BENCH (PASS|FAIL)$$" $$log | head -n 1 | cut -c 1-160) |" \
	         $$(grep -E "^BENCH (PASS|FAIL)$$" $$log) > $(BUILD)/runs/$$0.txt' < $(BUILD)/runs/list.txt
	@cat $(BUILD)/runs/[0-9]*.txt > $(BUILD)/results.txt
	@awk -v expected=$$(wc -l < $(BUILD)/runs/list.txt) '{ n++ } \
	     $$2 == 0 && !/\| BENCH PASS$$/ { print "no fault, yet: " $$0; bad++ } \
	     $$2 != 0 && !/\| BENCH FAIL$$/ { print "not caught: " $$0; bad++ } \
	     END { if (n != expected || n < 1) { print n " results for " expected " runs"; bad++ } \
	           printf "%d runs, %d not as expected\n", n, bad; exit bad != 0 }' $(BUILD)/results.txt

$(COPIES) $(BUILD)/list.txt &: $(ENGINES) faults.py
	@mkdir -p $(BUILD)
	$(PYTHON) faults.py $(ENGINES) $(BUILD) $(BUILD)/list.txt

$(BUILD)/obj/Vnbfe_tb: $(COPIES) $(BENCH) $(RTL) $(CELLS)
	$(VERILATOR) --top-module nbfe_tb -Mdir $(@D) $(CELLS) $(RTL) $(BENCH) $(COPIES) \
		> $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; false)

clean:
	rm -rf $(BUILD)
