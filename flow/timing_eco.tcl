source $::env(PROJECT_DIR)/eco/route_eco.tcl
eco::read_routed $::env(NBFE_ECO_START)
set eco::stem 6_0_eco

# functional constraints with the tree built, and scan_en left free as in the flow's own repair, so that shift paths
# keep their hold repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Parasitics come from flow/extract_corners.tcl on the same database, run in a session of its own, because extraction
# reorders the wires that the router reads back. Nets that the repair changes are estimated by wire load.
read_spef -corner slow $::env(NBFE_ECO_SPEF)_slow.spef
read_spef -corner fast $::env(NBFE_ECO_SPEF)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The flow's hold margin covers the error of estimated wires, which extracted wires do not have, so the ECO keeps
# 0.02 ns and touches only the paths that sign-off would fail.
eco::begin
set design_arguments {}
set timing_arguments [list -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 0.02]
if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend timing_arguments -repair_tns $::env(TNS_END_PERCENT)
}
if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT) == 1} {
    lappend design_arguments -match_cell_footprint
    lappend timing_arguments -match_cell_footprint
}
repair_design {*}$design_arguments -verbose
repair_timing {*}$timing_arguments -verbose

# A buffer that repair puts on an annotated net leaves the extracted wire on the driver's side, so a driver that is
# still over its capacitance or slew limit is sized up in place to the next drive of its kind.
set violators $::env(RESULTS_DIR)/6_0_eco_violators.txt
report_check_types -max_slew -max_capacitance -violators > $violators
set handle [open $violators]
set lines [split [read $handle] \n]
close $handle
set block [ord::get_db_block]
set sized {}
foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        utl::error FLW 975 "no instance $inst_name of a violating pin"
    }
    set term [$inst findITerm $pin_name]
    set driver $inst
    if {![$term isOutputSignal]} {
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
    }
    if {$driver eq "" || [dict exists $sized [$driver getName]]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} continue
    set bigger [[ord::get_db] findMaster $family[expr {2 * $drive}]]
    if {$bigger eq "NULL"} continue
    $driver swapMaster $bigger
    dict set sized [$driver getName] $master
    utl::info FLW 976 "[$driver getName] sized up from $master to [$bigger getName]"
}

eco::legalize
eco::report_changes
eco::reroute
eco::finish $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
