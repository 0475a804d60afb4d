# libraries and start
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(NBFE_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# the repair times the functional mode with test_mode and scan_en off, as sign-off does, because the scan enable's fan-out
# is timed in the scan mode at 40 ns
unset -nocomplain ::env(NBFE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# parasitics of the routed layout
# The platform's extraction rules are nominal, so the slow corner gets 12% more capacitance and the fast one 12% less,
# as sign-off takes them.
proc ::extract_corners {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12 -res_factor 1.0
    write_spef $::env(RESULTS_DIR)/eco_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}] -res_factor 1.0
    write_spef $::env(RESULTS_DIR)/eco_fast.spef
    file delete $::env(DESIGN_NAME).totCap
}

proc ::read_corners {} {
    read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef
}

proc ::report_slack {} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# Global routing counts no capacity over the SRAMs on any layer, so the nets between the two sides of R0 and R1 and the
# pass-through bus run around the pair, and the router draws them longer than global routing estimated. Each round
# repairs on the extracted parasitics, with changed nets estimated from placement, legalizes new and resized cells with
# every other cell locked, and routes the signal nets again from a fresh global route. Routing only the changed nets
# incrementally stopped the router on wires that it could not read back (DRT-1010).
proc ::eco_round {round} {
    set block [ord::get_db_block]
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    remove_fillers
    estimate_parasitics -placement
    read_corners
    repair_design -verbose
    repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns 100 -verbose

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
        if {[lindex [dict get $start_cells $name] 3] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            incr added
        } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_cells $name]} {
            incr changed
        }
    }
    utl::info FLW 970 "round $round: cells added $added, moved or resized $changed"

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    global_connect
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}

# rounds until the extracted slack meets, at most three
extract_corners
read_corners
report_slack
for {set round 1} {$round <= 3} {incr round} {
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    eco_round $round
    extract_corners
    read_corners
    report_slack
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
