ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/unit/channel
CASES  := $(sort $(wildcard $(ROOT)/tests/cases/channel/*.case))
CC     ?= gcc
CFLAGS ?= -O2 -std=c11 -Wall -Wextra -Werror

RTL := $(addprefix $(ROOT)/rtl/, \
	nbfe_channel.sv nbfe_symbol_timer.sv nbfe_nco.sv nbfe_mixer.sv nbfe_combiner_multiplier.sv \
	nbfe_decimator.sv nbfe_decimator_integrator.sv nbfe_decimator_fir.sv nbfe_decimator_taps.sv \
	nbfe_capture_writer.sv nbfe_sine.sv nbfe_sincos_table.sv nbfe_clock_gate.sv) \
	$(ROOT)/tb/cells/sg13g2_slgcp_1.sv

# specified flatness and rejection per band, the group delays in beats, and the centre of the
# response to an impulse at a first useful beat in beats after sample 0
RESPONSE_LIMITS := 0.75 42.9 0.07 61.3 0.22 59.3 0.37 59.4 38.5 78.5 0.5

test: $(BUILD)/channel_vectors $(BUILD)/channel_response $(BUILD)/obj/Vchannel_tb
	@passed=0; failed=0; \
	$(BUILD)/channel_response $(RESPONSE_LIMITS) > $(BUILD)/response.log 2>&1; \
	cat $(BUILD)/response.log; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/response.log | tail -1); \
	if [ -z "$$line" ]; then echo "response: no result"; failed=$$((failed + 1)); else \
		passed=$$((passed + $${line%% passed*})); rest=$${line#*, }; failed=$$((failed + $${rest%% failed})); fi; \
	for case in $(CASES); do \
		name=$$(basename $$case .case); \
		mkdir -p $(BUILD)/$$name; \
		if ! $(BUILD)/channel_vectors $$case $(BUILD)/$$name; then \
			echo "$$name: vectors not generated"; failed=$$((failed + 1)); continue; \
		fi; \
		$(BUILD)/obj/Vchannel_tb +vectors=$(BUILD)/$$name > $(BUILD)/$$name/sim.log 2>&1; \
		line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$$name/sim.log | tail -1); \
		if [ -z "$$line" ]; then \
			echo "$$name: no result"; tail -5 $(BUILD)/$$name/sim.log; failed=$$((failed + 1)); continue; \
		fi; \
		grep FAIL $(BUILD)/$$name/sim.log | head -5; \
		echo "$$name: $$line"; \
		passed=$$((passed + $${line%% passed*})); \
		rest=$${line#*, }; failed=$$((failed + $${rest%% failed})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

model:
	$(MAKE) -C $(ROOT)/model

$(BUILD)/channel_vectors: channel_vectors.c model
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -I$(ROOT)/model channel_vectors.c $(ROOT)/build/model/libnbfe_model.a -lm -o $@

$(BUILD)/channel_response: channel_response.c model
	@mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -I$(ROOT)/model channel_response.c $(ROOT)/build/model/libnbfe_model.a -lm -o $@

$(BUILD)/obj/Vchannel_tb: channel_tb.sv $(RTL)
	verilator --binary --timing -Wno-fatal -j 4 --top-module channel_tb -I$(ROOT)/rtl \
		--Mdir $(BUILD)/obj -o Vchannel_tb channel_tb.sv $(RTL) > $(BUILD)/verilator.log 2>&1 \
		|| { tail -20 $(BUILD)/verilator.log; exit 1; }

clean:
	rm -rf $(BUILD)

.PHONY: test model clean
