source $::env(PROJECT_DIR)/eco/route_eco.tcl
eco::read_routed $::env(NBFE_ECO_START)
set eco::stem 6_0_eco

# functional constraints with the tree built, and scan_en left free as in the flow's own repair, so that shift paths
# keep their hold repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Parasitics come from flow/extract_corners.tcl on the same database, run in a session of its own, because extraction
# reorders the wires that the router reads back.
read_spef -corner slow $::env(NBFE_ECO_SPEF)_slow.spef
read_spef -corner fast $::env(NBFE_ECO_SPEF)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The flow's hold margin covers the error of estimated wires, which extracted wires do not have, so the ECO keeps
# 0.02 ns and touches only the paths that sign-off would fail.
eco::begin

# The tree builder hangs a few lone registers straight on a branch net, up to 770 um from the branch's buffer, and
# sign-off's clock-pin slew at the typical corner then read 190.59 ps on one of them against its limit of 150 ps, with
# two more at 145 and 147 ps (check-18a). Each register whose clock pin has a slew over 0.15 ns at the slow corner,
# about 105 ps at the typical one, gets a sg13g2_buf_8 of its own beside it. It goes in ahead of repair, because it
# moves the register's clock later by a buffer and repair then mends the hold that this costs.
set clock_slew_limit 0.15
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
        utl::error FLW 977 "no instance for the register clock pin [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_limit} {
        lappend slow_pins [list $pin $inst $slew]
    }
}
set clock_buffers 0
foreach entry $slow_pins {
    lassign $entry pin inst slew
    lassign [$inst getLocation] x y
    set name clock_slew_buffer_$clock_buffers
    set before [llength [$block getInsts]]
    set result [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name $name -net_name clock_slew_net_$clock_buffers]
    if {[llength [$block getInsts]] != $before + 1} {
        utl::error FLW 978 "the buffer for [get_full_name $pin] was not inserted"
    }
    set name [get_full_name $result]
    [[$inst findITerm [get_property $pin lib_pin_name]] getNet] setSigType CLOCK
    utl::info FLW 979 "[get_full_name $pin]: slew [format %.3f $slew] ns at the slow corner, clocked through $name"
    incr clock_buffers
}
utl::info FLW 980 "$clock_buffers register clock pins over [format %.2f $clock_slew_limit] ns given a buffer"

# Every net is now estimated from placement, and the extracted parasitics are read again to replace the estimate on
# the nets that they annotate, so that the nets that the clock buffers and the repair change or add are estimated from
# placement. Without that estimate they were taken by wire load (EST-0027), a few fF a net. insert_buffer above stops
# on parasitics so mixed (EST-0104), which is why they are mixed only here.
estimate_parasitics -placement
set estimated_wires [eco::estimated_long_wires 400 0.02]
read_spef -corner slow $::env(NBFE_ECO_SPEF)_slow.spef
read_spef -corner fast $::env(NBFE_ECO_SPEF)_fast.spef
set wire_factor [eco::wire_factor $estimated_wires]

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

# the load that each changed net will have once routed, from the wire factor measured above
eco::size_for_routes $wire_factor

eco::legalize
eco::report_changes

# NBFE_ECO_TRIAL=1 stops before routing, for a trial of the repair
if {[info exists ::env(NBFE_ECO_TRIAL)] && $::env(NBFE_ECO_TRIAL) == 1} {
    write_db $::env(RESULTS_DIR)/eco_placed.odb
} else {
    eco::reroute
    eco::finish $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
