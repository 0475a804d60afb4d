ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ctrl
RUNS  := $(ROOT)/tests/cases/ctrl/runs.txt

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps -j 4

BENCHES := ctrl_tb dfe_rx_tb pt_pipe_tb

GATE           := $(ROOT)/rtl/nbfe_clock_gate.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.sv
ctrl_tb_RTL    := $(ROOT)/rtl/nbfe_reset_sync.sv $(GATE) $(ROOT)/rtl/nbfe_header_queue.sv $(ROOT)/rtl/nbfe_ctrl.sv
dfe_rx_tb_RTL  := $(ROOT)/rtl/nbfe_reset_sync.sv $(GATE) $(ROOT)/rtl/nbfe_dfe_rx.sv
pt_pipe_tb_RTL := $(ROOT)/rtl/nbfe_pt_pipe.sv

.PHONY: test clean

test: $(foreach bench,$(BENCHES),$(BUILD)/$(bench))
	@rm -f $(BUILD)/results.txt
	@run=0; while read -r bench arguments; do \
	    case "$$bench" in ''|\#*) continue;; esac; \
	    run=$$((run + 1)); \
	    echo "run $$run: $$bench $$arguments"; \
	    $(BUILD)/$$bench $$arguments > $(BUILD)/run$$run.log 2>&1; \
	    grep -E '^(FAIL|ctrl:|dfe_rx:)' $(BUILD)/run$$run.log | head -20; \
	    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run$$run.log | tail -1); \
	    if [ -z "$$line" ]; then line="0 passed, 1 failed"; echo "run $$run did not finish"; fi; \
	    echo "$$line"; echo "$$line" >> $(BUILD)/results.txt; \
	done < $(RUNS)
	@awk '{ passed += $$1; failed += $$3 } END { printf "%d passed, %d failed\n", passed, failed; exit (failed > 0 || NR == 0) }' $(BUILD)/results.txt

$(BUILD)/%: $(CURDIR)/%.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module $* -Mdir $(BUILD)/$*.obj -o $@ $($*_RTL) $< > $(BUILD)/$*.build.log 2>&1 \
	    || (tail -30 $(BUILD)/$*.build.log; exit 1)

$(BUILD)/ctrl_tb: $(ctrl_tb_RTL)
$(BUILD)/dfe_rx_tb: $(dfe_rx_tb_RTL)
$(BUILD)/pt_pipe_tb: $(pt_pipe_tb_RTL)

clean:
	rm -rf $(BUILD)
