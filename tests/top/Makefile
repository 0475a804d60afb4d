SHELL    := /bin/bash
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    := $(ROOT)/build/top
PDK_ROOT ?= /opt/pdk
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON   ?= python3

RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
CELLS := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
         $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
         $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := $(ROOT)/tb/nbfe_tb_pkg.sv nbfe_extra_pkg.sv

VERILATOR := verilator --binary --timing -Wno-fatal --assert -DFUNCTIONAL -j 4 --timescale 1ns/1ps -I$(ROOT)/rtl

.PHONY: faults clean

# every expectation of the second top-level bench, made wrong in turn, must fail its run with BENCH FAIL, and the
# unchanged runs must end with BENCH PASS; a run that ends with neither counts as not as expected. FAULT_JOBS runs go
# side by side, each into its own log.
FAULT_JOBS ?= 4

faults: $(BUILD)/faults/obj/Vnbfe_extra_tb
	@rm -rf $(BUILD)/faults/runs $(BUILD)/faults/results.txt; mkdir -p $(BUILD)/faults/runs
	@{ echo "0 registers"; echo "0 saturation"; echo "0 restart"; echo "0 restart_0"; echo "0 grid_3k75"; \
	    echo "0 ring_slots"; echo "0 two_slot"; echo "0 late_drop"; cat $(BUILD)/faults/list.txt; } \
	    | awk '{ printf "%03d %s\n", NR, $$0 }' > $(BUILD)/faults/runs/list.txt
	@cd $(ROOT) && xargs -P $(FAULT_JOBS) -L 1 bash -c '$(BUILD)/faults/obj/Vnbfe_extra_tb +test=$$2 +seed=1 +fault=$$1 \
	    +period_ns=8.51 > $(BUILD)/faults/runs/$$0.log 2>&1; \
	    echo "fault $$1 $$2: $$(grep -E "BENCH (PASS|FAIL)" $(BUILD)/faults/runs/$$0.log | tail -n 1)" \
	    > $(BUILD)/faults/runs/$$0.txt' < $(BUILD)/faults/runs/list.txt
	@cat $(BUILD)/faults/runs/[0-9]*.txt > $(BUILD)/faults/results.txt
	@awk -v expected=$$(wc -l < $(BUILD)/faults/runs/list.txt) '{ n++ } \
	     $$2 == 0 && !/BENCH PASS$$/ { print "no fault, yet: " $$0; bad++ } \
	     $$2 != 0 && !/BENCH FAIL$$/ { print "not caught: " $$0; bad++ } \
	     END { if (n != expected || n < 5) { print n " results for " expected " runs"; bad++ } \
	           printf "%d runs, %d not as expected\n", n, bad; exit bad != 0 }' $(BUILD)/faults/results.txt

$(BUILD)/faults/nbfe_extra_tb.sv: nbfe_extra_tb.sv faults.py
	@mkdir -p $(@D)
	$(PYTHON) faults.py $< $@ $(@D)/list.txt

$(BUILD)/faults/obj/Vnbfe_extra_tb: $(BUILD)/faults/nbfe_extra_tb.sv $(BENCH) $(RTL)
	$(VERILATOR) --top-module nbfe_extra_tb -Mdir $(@D) $(CELLS) $(RTL) $(BENCH) $< \
		> $(BUILD)/faults/verilator.log 2>&1 || (tail -30 $(BUILD)/faults/verilator.log; false)

clean:
	rm -rf $(BUILD)
