ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ring
RUNS  := $(ROOT)/tests/cases/ring/runs.txt

RTL := nbfe_sync nbfe_reset_sync nbfe_clock_gate nbfe_register_file nbfe_ring_access nbfe_ring_frame nbfe_ring_node
SOURCES := $(foreach module,$(RTL),$(ROOT)/rtl/$(module).sv) $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
           $(CURDIR)/ring_checker.sv $(CURDIR)/ring_tb.sv

.PHONY: test clean

XCHECK := $(foreach module,$(RTL),$(ROOT)/rtl/$(module).sv) $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(CURDIR)/ring_xcheck_tb.sv

test: $(BUILD)/ring_tb $(BUILD)/ring_xcheck
	@rm -f $(BUILD)/results.txt
	@echo "four-state start"; \
	vvp -n $(BUILD)/ring_xcheck > $(BUILD)/xcheck.log 2>&1; \
	grep -E '^FAIL' $(BUILD)/xcheck.log | head -20; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/xcheck.log | tail -1); \
	if [ -z "$$line" ]; then line="0 passed, 1 failed"; echo "four-state run did not finish"; fi; \
	echo "$$line"; echo "$$line" >> $(BUILD)/results.txt
	@run=0; while read -r arguments; do \
	    case "$$arguments" in ''|\#*) continue;; esac; \
	    run=$$((run + 1)); \
	    echo "run $$run: $$arguments"; \
	    $(BUILD)/ring_tb $$arguments > $(BUILD)/run$$run.log 2>&1; \
	    grep -E '^(FAIL|ring |node|downstream)' $(BUILD)/run$$run.log | head -20; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run$$run.log | tail -1); \
	    if [ -z "$$line" ]; then line="0 passed, 1 failed"; echo "run $$run did not finish"; fi; \
	    echo "$$line"; echo "$$line" >> $(BUILD)/results.txt; \
	done < $(RUNS)
	@awk '{ passed += $$1; failed += $$3 } END { printf "%d passed, %d failed\n", passed, failed; exit (failed > 0 || NR == 0) }' $(BUILD)/results.txt

$(BUILD)/ring_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps -j 4 \
	    --top-module ring_tb -Mdir $(BUILD)/obj -o $(BUILD)/ring_tb $(SOURCES) > $(BUILD)/build.log 2>&1 \
	    || (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/ring_xcheck: $(XCHECK)
	@mkdir -p $(BUILD)
	iverilog -g2012 -s ring_xcheck_tb -o $@ $(XCHECK) > $(BUILD)/xcheck_build.log 2>&1 \
	    || (tail -30 $(BUILD)/xcheck_build.log; exit 1)

clean:
	rm -rf $(BUILD)
