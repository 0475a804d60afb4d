ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

ECO_B ?= build/eco_b
ECO_B_RESULTS := $(ECO_B)/results
ECO_B_START ?= $(SIGNOFF_ODB)
ECO_B_SPEF ?= $(SIGNOFF_SPEF)
ECO_B_INPUTS := eco/revision_b.tcl eco/route_eco.tcl constraints/nbfe_b_func.sdc constraints/nbfe_func.sdc \
	constraints/nbfe_ports.tcl $(FLOW_SETTINGS) flow/plan.tcl flow/layers.tcl

# revision B is a variant of its own, so its results, logs and reports stay apart from revision A's
ECO_B_ORFS := $(ORFS) FLOW_VARIANT=b WORK_HOME=$(abspath $(ECO_B)) \
	RESULTS_DIR=$(abspath $(ECO_B_RESULTS)) LOG_DIR=$(abspath $(ECO_B)/logs) \
	REPORTS_DIR=$(abspath $(ECO_B)/reports) OBJECTS_DIR=$(abspath $(ECO_B)/objects) \
	NBFE_ECO_START=$(abspath $(ECO_B_START)) NBFE_ECO_SDC=constraints/nbfe_b_func.sdc \
	NBFE_ECO_SPEF=$(abspath $(ECO_B_SPEF))

.PHONY: eco-b eco-b-placed checks-b signoff-b

eco-b: timing-eco
	FLOW_BUILD=$(ECO_B) ORFS='$(ECO_B_ORFS) NUM_CORES=$(ECO_CORES) NBFE_ECO_ROUTE=1' $(STAGE) eco-b \
		"$(ECO_B_START) $(ECO_B_SPEF) $(ECO_B_INPUTS)" \
		"run RUN_SCRIPT=$(abspath eco/revision_b.tcl) RUN_LOG_NAME_STEM=6_0_eco" \
		"$(ECO_B_RESULTS)/6_1_fill.odb $(ECO_B_RESULTS)/6_1_fill.sdc"
	FLOW_BUILD=$(ECO_B) ORFS='$(ECO_B_ORFS) NUM_CORES=$(ECO_CORES)' $(STAGE) eco-b-final \
		"$(ECO_B_RESULTS)/6_1_fill.odb $(ECO_B_RESULTS)/6_1_fill.sdc $(FLOW_SETTINGS)" \
		"do-6_report do-gds" \
		"$(ECO_B_RESULTS)/6_final.odb $(ECO_B_RESULTS)/6_final.gds"

# pins, buffers, repair and legalization alone, without routing, on any routed start (ECO_B_START, ECO_B_SPEF)
eco-b-placed:
	$(ECO_B_ORFS) NBFE_ECO_ROUTE=0 run RUN_SCRIPT=$(abspath eco/revision_b.tcl) RUN_LOG_NAME_STEM=eco_placed

# the project's own checks on revision B's final layout, beside its sign-off
checks-b: eco-b
	NBFE_CHECK_REVISION=b NBFE_CHECK_ODB=$(ECO_B_RESULTS)/6_final.odb $(FLOORPLAN_CHECK)
	python3 scripts/scan_shift.py $(ECO_B_RESULTS)/6_final.odb --out $(BUILD)/checks/scan_shift_b
	python3 scripts/reset_x.py $(ECO_B_RESULTS)/6_final.odb --out $(BUILD)/checks/reset_x_b
	$(TOPMETAL2_CHECK) $(ECO_B_RESULTS)/6_final.gds

signoff-b: eco-b
	@status=0; \
	signoff run signoff/nbfe_b.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory checks-b || status=1; \
	exit $$status
