SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/nbfe.toml
UNIT_BENCHES = $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: all model unit bench mutants early check-floorplan ci signoff release clean

all: model unit bench

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

rtl/nbfe_sincos_table.sv: scripts/sincos_table.py
	python3 $< $@

unit: model
	@status=0; for bench in $(UNIT_BENCHES); do \
	    echo "== $$bench"; $(MAKE) -C $$bench test || status=1; \
	done; exit $$status

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

include flow/flow.mk
include flow/views.mk

early: global-place
	signoff run $(CONFIG) --early $(GLOBAL_PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOORPLAN_CHECK)

ci: model unit mutants ci-place early

signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD)/*
