SHELL       := /bin/bash
BUILD       := build
CONFIG      := signoff/nbfe.toml
UNIT_BENCHES = $(sort $(dir $(wildcard tests/unit/*/Makefile)))

.PHONY: timing-117 bench-faults power-report drc-extra drc-extra-a drc-extra-b all model unit bench mutants early check-floorplan check-scan check-reset check-final-floorplan checks ci ci-function ci-layout signoff release clean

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

bench-faults:
	$(MAKE) -C tests/bench_faults faults

include flow/flow.mk
include eco/eco.mk
include flow/views.mk

early: global-place
	signoff run $(CONFIG) --early $(GLOBAL_PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOORPLAN_CHECK)

# CI's two parts share no file: the function part (model, unit benches, the bench's planted faults, sign-off's
# function checks) and the layout part (synthesis to global placement, its checks and the early run) go side by
# side, and the layout part's output is printed when it ends.
CI_LAYOUT_LOG := $(BUILD)/ci-layout.log

ci:
	@status=0; mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory ci-layout > $(CI_LAYOUT_LOG) 2>&1 & l=$$!; \
	echo "ci: the layout part runs beside the function part, its log in $(CI_LAYOUT_LOG)"; \
	$(MAKE) --no-print-directory ci-function || status=1; \
	wait $$l || { echo "ci: the layout part failed"; status=1; }; \
	echo "== layout part ($(CI_LAYOUT_LOG))"; cat $(CI_LAYOUT_LOG); \
	exit $$status

ci-function: model unit bench-faults mutants

ci-layout: ci-place early

# the project's own checks on the final layout, for what the sign-off command does not measure

check-scan: timing-eco
	python3 scripts/scan_shift.py $(SIGNOFF_ODB) --out $(BUILD)/checks/scan_shift

check-reset: timing-eco
	python3 scripts/reset_x.py $(SIGNOFF_ODB) --out $(BUILD)/checks/reset_x

check-final-floorplan: timing-eco
	NBFE_CHECK_ODB=$(SIGNOFF_ODB) $(FLOORPLAN_CHECK)

checks: check-final-floorplan check-topmetal2 check-scan check-reset

# the workload's power by group, clock network part and unit, from the sign-off folder of revision A's whole run;
# POWER_RTL points at the RTL whose enabled banks are counted
POWER_RTL ?= rtl

power-report:
	@mkdir -p $(BUILD)/power
	POWER_SIGNOFF=$(BUILD)/signoff/nbfe POWER_OUT=$(BUILD)/power/run openroad -no_init -threads 1 -exit scripts/power_breakdown.tcl \
		> $(BUILD)/power/run.log || { tail -20 $(BUILD)/power/run.log; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(BUILD)/signoff/nbfe --run $(BUILD)/power/run --rtl $(POWER_RTL) \
		--out $(BUILD)/power/summary.txt

# Revision B's ECO needs only A's final database, so it runs beside A's sign-off (its output in its log, printed
# when it ends). The two whole sign-off runs follow one another: run side by side they need more than the machine's
# 48 GB, and in clean-3 the kernel ended B's run for want of memory. SIGNOFF_CORES sets each run's cores. The kit's
# extra DRC rules are left out of sign-off (signoff/nbfe_design.toml says why); drc-extra runs them.
SIGNOFF_CORES ?= 7
ECO_B_LOG := $(BUILD)/eco-b.log

signoff: timing-eco
	@status=0; mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory eco-b > $(ECO_B_LOG) 2>&1 & b=$$!; \
	echo "signoff: revision B's ECO runs beside A's sign-off, its log in $(ECO_B_LOG)"; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$b || status=1; \
	echo "== revision B's ECO ($(ECO_B_LOG))"; tail -n 20 $(ECO_B_LOG); \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	exit $$status

# The kit's extra DRC rules on each revision's final GDS: signoff's drc check alone, with a copy of the sign-off
# configuration made in build/ that sets decks.extra_rules. About 3 hours per revision; A's and B's runs follow one
# another for memory.
EXTRA_CONFIG := $(BUILD)/drc-extra/signoff
drc-extra: drc-extra-a drc-extra-b

$(EXTRA_CONFIG)/%.toml: signoff/%.toml signoff/nbfe_design.toml
	mkdir -p $(EXTRA_CONFIG)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/nbfe_design.toml > $(EXTRA_CONFIG)/nbfe_design.toml
	grep -q '^extra_rules = true$$' $(EXTRA_CONFIG)/nbfe_design.toml
	sed -e 's#"signoff/nbfe_design.toml"#"$(EXTRA_CONFIG)/nbfe_design.toml"#' $< > $@
	grep -q '$(EXTRA_CONFIG)/nbfe_design.toml' $@

drc-extra-a: timing-eco $(EXTRA_CONFIG)/nbfe.toml
	signoff run $(EXTRA_CONFIG)/nbfe.toml --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/drc-extra-a

drc-extra-b: eco-b $(EXTRA_CONFIG)/nbfe_b.toml
	signoff run $(EXTRA_CONFIG)/nbfe_b.toml --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/drc-extra-b

# The 117.5 MHz grade on revision A's final database: sign-off's timing checks with core_clk at 8.51 ns in copies of
# the functional constraints, the limits and design.json made in build/, every other line unchanged. The port budgets are already
# the larger of the stated times and the shares of 8.51 ns (the specification, Speed grade 122.88 MHz).
GRADE_DIR := $(BUILD)/grade-117
timing-117: timing-eco
	mkdir -p $(GRADE_DIR)
	sed -e 's/^set core_period 8.138$$/set core_period 8.51/' constraints/nbfe_func.sdc > $(GRADE_DIR)/nbfe_func.sdc
	grep -q '^set core_period 8.51$$' $(GRADE_DIR)/nbfe_func.sdc
	sed -e 's/^period_ns = 8.138$$/period_ns = 8.51/; s/^max_delay_ns = 8.138$$/max_delay_ns = 8.51/' \
		signoff/nbfe.limits.toml > $(GRADE_DIR)/nbfe.limits.toml
	test $$(grep -c -e '^period_ns = 8.51$$' -e '^max_delay_ns = 8.51$$' $(GRADE_DIR)/nbfe.limits.toml) = 2
	sed -e 's/"period_ns": 8.138,$$/"period_ns": 8.51,/; s/"target_ns": 8.138$$/"target_ns": 8.51/' design.json \
		> $(GRADE_DIR)/design.json
	test $$(grep -c -e '"period_ns": 8.51,$$' -e '"target_ns": 8.51$$' $(GRADE_DIR)/design.json) = 2
	sed -e 's#"signoff/nbfe.limits.toml"#"$(GRADE_DIR)/nbfe.limits.toml"#' -e 's#^design = "design.json"$$#design = "$(GRADE_DIR)/design.json"#' \
		-e 's#"constraints/nbfe_func.sdc"#"$(GRADE_DIR)/nbfe_func.sdc"#' signoff/nbfe.toml > $(GRADE_DIR)/nbfe.toml
	test $$(grep -c '$(GRADE_DIR)/' $(GRADE_DIR)/nbfe.toml) = 3
	signoff run $(GRADE_DIR)/nbfe.toml --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/grade-117

clean:
	rm -rf $(BUILD)/*
