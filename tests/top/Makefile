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

# every expectation of the second top-level bench, made wrong in turn, must fail its run
faults: $(BUILD)/faults/obj/Vnbfe_extra_tb
	@rm -f $(BUILD)/faults/results.txt
	@while read -r fault test; do \
	    line=$$(cd $(ROOT) && $(BUILD)/faults/obj/Vnbfe_extra_tb +test=$$test +seed=1 +fault=$$fault +period_ns=8.51 2>&1 | grep -E "BENCH (PASS|FAIL)" | tail -n 1); \
	    echo "fault $$fault $$test: $$line" >> $(BUILD)/faults/results.txt; \
	done < <(echo "0 registers"; echo "0 saturation"; echo "0 restart"; echo "0 grid_3k75"; cat $(BUILD)/faults/list.txt)
	@awk '{ n++ } $$2 == 0 && !/BENCH PASS$$/ { print "no fault, yet: " $$0; bad++ } \
	     $$2 != 0 && /BENCH PASS$$/ { print "not caught: " $$0; bad++ } \
	     END { if (n < 5) bad++; printf "%d runs, %d not as expected\n", n, bad; exit bad != 0 }' $(BUILD)/faults/results.txt

$(BUILD)/faults/nbfe_extra_tb.sv: nbfe_extra_tb.sv faults.py
	@mkdir -p $(@D)
	$(PYTHON) faults.py $< $@ $(@D)/list.txt

$(BUILD)/faults/obj/Vnbfe_extra_tb: $(BUILD)/faults/nbfe_extra_tb.sv $(BENCH) $(RTL)
	$(VERILATOR) --top-module nbfe_extra_tb -Mdir $(@D) $(CELLS) $(RTL) $(BENCH) $< \
		> $(BUILD)/faults/verilator.log 2>&1 || (tail -30 $(BUILD)/faults/verilator.log; false)

clean:
	rm -rf $(BUILD)
