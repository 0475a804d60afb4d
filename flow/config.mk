export DESIGN_NAME = nbfe
export DESIGN_NICKNAME = nbfe
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export SKIP_REPORT_METRICS = 1

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/nbfe_func.sdc
export FUNC_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8138

# the flow times the functional constraints with scan_en free, so shift paths get hold repair
export NBFE_SCAN_FREE = 1

# SRAM macros, slow and fast views for both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_report.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins are placed through the footprint hook, because the flow then keeps them instead of placing pins again after
# global placement, and the pad views that the platform adds for a footprint are left out
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export TNS_END_PERCENT = 100

# clock tree, with timing repair after the constraints are read again in the hook; the tree builder's settings are in
# flow/cts.mk, an input of the tree stage alone, so that a change to them reruns the flow from the tree and not from
# synthesis
include $(FLOW_DIR)/cts.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.0
# Hold repaired to 0.05 ns over the constraints still missed by up to 0.07 ns once route-3 was extracted, on scan-data
# pins of the capture interface rows, so repair keeps 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
