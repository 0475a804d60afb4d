NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
RESULTS := $(FLOW_BUILD)/results/nbfe
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(FLOW_BUILD)/logs/nbfe) \
	REPORTS_DIR=$(abspath $(FLOW_BUILD)/reports/nbfe) OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects/nbfe)
export ORFS FLOW_BUILD

STAGE := flow/stage.sh

# A stage repeats exactly only at a fixed thread count, so each stage runs at the count that built the signed-off
# database, whatever NUM_CORES says; NUM_CORES sets the threads of the reports and checks alone.
PLACE_CORES := 6
ROUTE_CORES := 8
ECO_CORES := 6
FLOW_SETTINGS := flow/config.mk
CONSTRAINTS := constraints/nbfe_func.sdc constraints/nbfe_scan.sdc constraints/nbfe_ports.tcl

GLOBAL_PLACED_ODB := $(RESULTS)/3_3_place_gp.odb
PLACED_ODB := $(RESULTS)/3_place.odb
FLOORPLAN_CHECK := openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl
export NBFE_CHECK_ODB ?= $(PLACED_ODB)

.PHONY: synth floorplan global-place place place-report tree-report grt-report route-report cts grt route final ci-place

synth:
	ORFS='$(ORFS) NUM_CORES=$(PLACE_CORES)' $(STAGE) synth "$(VERILOG_FILES) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/synth_report.tcl flow/synth_names.tcl" \
		"do-yosys-canonicalize do-yosys do-1_synth" \
		"$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb"
	cmp -s $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v || cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	ORFS='$(ORFS) NUM_CORES=$(PLACE_CORES)' $(STAGE) floorplan "$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOW_SETTINGS) \
		flow/outline.tcl flow/tracks.tcl flow/layers.tcl flow/pins.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl" \
		"do-floorplan" \
		"$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc"

global-place: floorplan
	ORFS='$(ORFS) NUM_CORES=$(PLACE_CORES)' $(STAGE) global-place "$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
		flow/zones.tcl flow/scan_stitch.tcl flow/post_global_place.tcl" \
		"do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
		"$(RESULTS)/3_3_place_gp.odb"

place: global-place
	ORFS='$(ORFS) NUM_CORES=$(PLACE_CORES)' $(STAGE) place "$(RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS)" \
		"do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
		"$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc"

cts: place
	ORFS='$(ORFS) NUM_CORES=$(ROUTE_CORES)' $(STAGE) cts "$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONSTRAINTS) $(FLOW_SETTINGS) flow/post_cts.tcl flow/cts.mk \
		flow/clock_fanout.tcl" \
		"do-cts" \
		"$(RESULTS)/4_cts.odb"

grt: cts
	ORFS='$(ORFS) NUM_CORES=$(ROUTE_CORES)' $(STAGE) grt "$(RESULTS)/4_cts.odb $(FLOW_SETTINGS) flow/layers.tcl flow/global_route.tcl" \
		"do-5_1_grt" \
		"$(RESULTS)/5_1_grt.odb"

route: grt
	ORFS='$(ORFS) NUM_CORES=$(ROUTE_CORES)' $(STAGE) route "$(RESULTS)/5_1_grt.odb $(FLOW_SETTINGS) flow/fill.tcl" \
		"do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
		"$(RESULTS)/5_route.odb"

final: route
	ORFS='$(ORFS) NUM_CORES=$(ROUTE_CORES)' $(STAGE) final "$(RESULTS)/5_route.odb $(FLOW_SETTINGS)" \
		"do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
		"$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds"

FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds

place-report: place
	NBFE_PLACED_ODB=$(RESULTS)/3_place.odb NBFE_REPORT_DIR=$(FLOW_BUILD)/reports \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/report_place.tcl
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_BUILD)/reports/place.def -rd image=$(FLOW_BUILD)/reports/place.png



ci-place: global-place
	NBFE_MODE=func NBFE_CHECK_ODB=$(GLOBAL_PLACED_ODB) openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_checks.tcl
	NBFE_MODE=scan NBFE_CHECK_ODB=$(GLOBAL_PLACED_ODB) openroad -exit -no_splash -threads $(NUM_CORES) flow/ci_checks.tcl
	NBFE_CHECK_ODB=$(GLOBAL_PLACED_ODB) $(FLOORPLAN_CHECK)

tree-report: cts
	NBFE_TREE_ODB=$(RESULTS)/4_cts.odb NBFE_REPORT_DIR=$(FLOW_BUILD)/reports \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/report_tree.tcl

grt-report: grt
	NBFE_GRT_ODB=$(RESULTS)/5_1_grt.odb NBFE_REPORT_DIR=$(FLOW_BUILD)/reports \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/report_grt.tcl

# the last timing and electrical violations, repaired on the routed database and routed incrementally
ECO_RESULTS := $(RESULTS)/eco
ECO_ORFS := $(ORFS) RESULTS_DIR=$(abspath $(ECO_RESULTS)) LOG_DIR=$(abspath $(FLOW_BUILD)/logs/nbfe/eco) \
	REPORTS_DIR=$(abspath $(FLOW_BUILD)/reports/nbfe/eco) NBFE_ECO_START=$(abspath $(FINAL_ODB)) \
	NBFE_EXTRACT_ODB=$(abspath $(FINAL_ODB)) NBFE_EXTRACT_SPEF=$(abspath $(ECO_RESULTS))/6_0_eco \
	NBFE_ECO_SPEF=$(abspath $(ECO_RESULTS))/6_0_eco

.PHONY: timing-eco
timing-eco: final
	mkdir -p $(ECO_RESULTS)
	ORFS='$(ECO_ORFS) NUM_CORES=$(ECO_CORES)' $(STAGE) eco-extract "$(FINAL_ODB) $(CONSTRAINTS) $(FLOW_SETTINGS) flow/extract_corners.tcl eco/route_eco.tcl" \
		"run RUN_SCRIPT=$(abspath flow/extract_corners.tcl) RUN_LOG_NAME_STEM=6_0_extract" \
		"$(ECO_RESULTS)/6_0_eco_slow.spef $(ECO_RESULTS)/6_0_eco_fast.spef"
	ORFS='$(ECO_ORFS) NUM_CORES=$(ECO_CORES)' $(STAGE) timing-eco "$(FINAL_ODB) $(ECO_RESULTS)/6_0_eco_slow.spef $(ECO_RESULTS)/6_0_eco_fast.spef \
		$(CONSTRAINTS) $(FLOW_SETTINGS) flow/timing_eco.tcl eco/route_eco.tcl flow/layers.tcl" \
		"run RUN_SCRIPT=$(abspath flow/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco" \
		"$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc"
	ORFS='$(ECO_ORFS) NUM_CORES=$(ECO_CORES)' $(STAGE) eco-final "$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(FLOW_SETTINGS)" \
		"do-6_report do-gds" "$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds"
	[[ $(ECO_RESULTS)/wires.txt -nt $(ECO_RESULTS)/6_1_fill.odb ]] || \
		openroad -python scripts/compare_wires.py $(FINAL_ODB) $(ECO_RESULTS)/6_1_fill.odb --list $(ECO_RESULTS)/wires.txt \
		> $(ECO_RESULTS)/wires.log 2>&1 || echo "timing-eco: unchanged nets were rerouted, listed in $(ECO_RESULTS)/wires.txt"

# the timing ECO's repair and legalization alone, without routing, into a folder of its own
.PHONY: timing-eco-trial
timing-eco-trial:
	mkdir -p $(ECO_RESULTS)/trial
	$(ECO_ORFS) NUM_CORES=$(ECO_CORES) RESULTS_DIR=$(abspath $(ECO_RESULTS))/trial NBFE_ECO_TRIAL=1 \
		run RUN_SCRIPT=$(abspath flow/timing_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco_trial

# the database that is signed off, and that revision B starts from: the routed one after the timing ECO
SIGNOFF_ODB := $(ECO_RESULTS)/6_final.odb
SIGNOFF_GDS := $(ECO_RESULTS)/6_final.gds
SIGNOFF_SPEF := $(ECO_RESULTS)/6_final.spef

route-report: timing-eco
	klayout -zz -r flow/layout_image.py -rd layout=$(ECO_RESULTS)/6_final.def -rd image=$(FLOW_BUILD)/reports/route.png
