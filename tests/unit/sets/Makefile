ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/unit/sets
CASES    := $(ROOT)/tests/cases/sets
PDK_ROOT ?= /opt/pdk
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON   ?= python3

RTL := $(addprefix $(ROOT)/rtl/, \
	nbfe_clock_gate.sv nbfe_header_queue.sv nbfe_set_control.sv nbfe_set_sequencer.sv nbfe_accumulator.sv \
	nbfe_repetition_ram.sv nbfe_demod_tx.sv) $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
	$(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR := verilator --binary --timing -Wno-fatal --assert -DFUNCTIONAL -j 4 --timescale 1ns/1ps

SET_CASES         := $(basename $(notdir $(wildcard $(CASES)/*.toml)))
ACCUMULATOR_CASES := $(filter accumulator_%,$(SET_CASES))
SEQUENCE_CASES    := $(filter-out accumulator_%,$(SET_CASES))
RESULTS           := $(addprefix $(BUILD)/,$(addsuffix /result.txt,$(SET_CASES)))

test: $(RESULTS)
	@cat $(RESULTS) | awk ' \
		/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; found++ } \
		END { if (found != $(words $(SET_CASES)) || found == 0) { print "a case result is missing"; failed++ } \
		      printf "%d passed, %d failed\n", passed, failed; exit failed != 0 }'

$(BUILD)/obj_sets/Vtb_sets: $(RTL) tb_sets.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_sets -Mdir $(BUILD)/obj_sets $(RTL) tb_sets.sv \
		> $(BUILD)/verilator_sets.log 2>&1 || (cat $(BUILD)/verilator_sets.log; false)

$(BUILD)/obj_accumulator/Vtb_sets_accumulator: $(RTL) tb_sets_accumulator.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_sets_accumulator -Mdir $(BUILD)/obj_accumulator $(RTL) tb_sets_accumulator.sv \
		> $(BUILD)/verilator_accumulator.log 2>&1 || (cat $(BUILD)/verilator_accumulator.log; false)

$(BUILD)/%/stimulus.txt: $(CASES)/%.toml sets_model.py
	@mkdir -p $(@D)
	@rm -f $(@D)/expected.json
	$(PYTHON) sets_model.py stimulus $< $@ $(@D)/expected.json || touch $@

$(addprefix $(BUILD)/,$(addsuffix /run.log,$(SEQUENCE_CASES))): $(BUILD)/%/run.log: \
		$(BUILD)/%/stimulus.txt $(BUILD)/obj_sets/Vtb_sets
	-$(BUILD)/obj_sets/Vtb_sets +stim=$< +log=$(@D)/bench.log > $@ 2>&1

$(addprefix $(BUILD)/,$(addsuffix /run.log,$(ACCUMULATOR_CASES))): $(BUILD)/%/run.log: \
		$(BUILD)/%/stimulus.txt $(BUILD)/obj_accumulator/Vtb_sets_accumulator
	-$(BUILD)/obj_accumulator/Vtb_sets_accumulator +stim=$< +log=$(@D)/bench.log > $@ 2>&1

$(BUILD)/%/result.txt: $(BUILD)/%/run.log
	-$(PYTHON) sets_model.py check $(CASES)/$*.toml $(if $(filter accumulator_%,$*),$(@D)/stimulus.txt,$(@D)/expected.json) \
		$(@D)/bench.log $* > $@ 2>&1
	@grep -v '^pass' $@ || true

# proof of the accumulator's forwarding by induction, unbounded, about a minute
formal:
	@mkdir -p $(BUILD)/formal
	cd formal && sby -f --prefix $(BUILD)/formal/accumulator accumulator.sby

clean:
	rm -rf $(BUILD)

.PHONY: test formal clean
