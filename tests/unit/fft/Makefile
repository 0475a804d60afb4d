ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD    := $(ROOT)/build/unit/fft
PDK_ROOT ?= /opt/pdk
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES    := $(ROOT)/tests/cases/fft/scenarios.txt

MAKEFLAGS += --no-print-directory

RTL := $(ROOT)/rtl/nbfe_fft.sv \
       $(wildcard $(ROOT)/rtl/nbfe_fft_*.sv) \
       $(ROOT)/rtl/nbfe_capture_port.sv \
       $(ROOT)/rtl/nbfe_capture_ram.sv \
       $(ROOT)/rtl/nbfe_clock_gate.sv

CELLS := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv \
         $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
         $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

test: $(BUILD)/obj/tb_fft $(BUILD)/fft_vectors
	$(BUILD)/fft_vectors $(CASES) $(BUILD) | tee $(BUILD)/model.log
	cd $(BUILD) && ./obj/tb_fft +vectors=$(BUILD) | tee $(BUILD)/bench.log
	@awk '/^(model|bench): [0-9]+ passed, [0-9]+ failed$$/ { p += $$2; f += $$4; n++ } \
	     END { if (n != 2) f++; print p " passed, " f " failed"; exit f != 0 }' $(BUILD)/model.log $(BUILD)/bench.log

model:
	$(MAKE) -C $(ROOT)/model

$(BUILD)/fft_vectors: fft_vectors.c model
	@mkdir -p $(BUILD)
	gcc -O2 -std=c11 -Wall -Wextra -Werror -I$(ROOT)/model $< $(ROOT)/build/model/libnbfe_model.a -lm -o $@

$(BUILD)/obj/tb_fft: tb_fft.sv $(RTL)
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -j 2 \
	    --Mdir $(BUILD)/obj --top-module tb_fft -o tb_fft \
	    $(RTL) $(CELLS) tb_fft.sv > $(BUILD)/verilator.log 2>&1 || (tail -20 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)

.PHONY: test model clean
