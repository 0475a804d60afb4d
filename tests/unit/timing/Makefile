ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/unit/timing
DFE_RX ?= $(ROOT)/rtl/nbfe_dfe_rx.sv

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps -j 4

RTL := $(ROOT)/rtl/nbfe_reset_sync.sv $(DFE_RX) $(addprefix $(ROOT)/rtl/, \
	nbfe_channel.sv nbfe_symbol_timer.sv nbfe_nco.sv nbfe_mixer.sv nbfe_combiner_multiplier.sv \
	nbfe_decimator.sv nbfe_decimator_integrator.sv nbfe_decimator_fir.sv nbfe_decimator_taps.sv \
	nbfe_capture_writer.sv nbfe_sine.sv nbfe_sincos_table.sv nbfe_clock_gate.sv) \
	$(ROOT)/tb/cells/sg13g2_slgcp_1.sv

# a run that hangs is stopped and counts as failed
TIME_LIMIT := 120

.PHONY: test clean

test: $(BUILD)/timing_tb
	@timeout $(TIME_LIMIT) $(BUILD)/timing_tb +verilator+seed+31 +verilator+rand+reset+2 > $(BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|timing:)' $(BUILD)/sim.log | head -40; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/sim.log | tail -1); \
	if [ -z "$$line" ]; then echo "timing_tb did not finish (exit status $$status)"; line="0 passed, 1 failed"; \
	elif [ $$status -ne 0 ]; then echo "timing_tb exit status $$status"; line="$${line%% passed*} passed, $$(( $${line##*, } + 1 )) failed"; fi; \
	echo "$$line" | awk '{ print $$1 " passed, " $$3 " failed"; exit ($$3 > 0 || $$1 == 0) }'

$(BUILD)/timing_tb: timing_tb.sv $(RTL)
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module timing_tb -Mdir $(BUILD)/obj -o $@ $(RTL) timing_tb.sv > $(BUILD)/build.log 2>&1 \
	    || (tail -30 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
