# global-routed timing at the slow corner with the platform's wires, and detours of the pass-through and longest nets
source [file join [file dirname [info script]] slow_libraries.tcl]
read_db $::env(NBFE_GRT_ODB)
set ::env(NBFE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc constraints/nbfe_func.sdc
source $platform/setRC.tcl
estimate_parasitics -global_routing

set report_dir $::env(NBFE_REPORT_DIR)
file mkdir $report_dir
set out [open $report_dir/grt_timing.txt w]
puts $out [format "setup WNS (slow, func)     %10.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS (slow, func)     %10.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "failing endpoints          %10d" [sta::endpoint_violation_count max]]
source [file join [file dirname [info script]] gate_slack.tcl]
report_gate_slack $out
close $out
report_checks -path_delay max -path_group core_clk -group_path_count 30 -format end >> $report_dir/grt_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/grt_worst_paths.txt

# routed length from the guides, each guide of n gcells along its layer standing for n - 1 gcells of wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]

proc ::net_figures {net} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set pins 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        incr pins
    }
    set routed 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set routed [expr {$routed + max(max([$box dx], [$box dy]) - $::gcell, 0)}]
    }
    set hpwl [expr {$pins > 1 ? ($x1 - $x0) + ($y1 - $y0) : 0}]
    return [list [expr {$routed / double($::dbu)}] [expr {$hpwl / double($::dbu)}]]
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getGuides]] == 0} continue
    lassign [net_figures $net] routed hpwl
    lappend nets [list [$net getName] $routed $hpwl]
}

proc ::ratio {routed hpwl} {
    return [expr {$routed / max($hpwl, $::gcell / double($::dbu))}]
}

set out [open $report_dir/grt_nets.txt w]
puts $out "routed length from the global route's guides against the half-perimeter of the pins, gcell [expr {$gcell / double($dbu)}] um"
foreach {group pattern} {pt_in {pt_in\[*} pt_out {pt_out\[*} u_pt_pipe {u_pt_pipe/*}} {
    set worst {}
    set count 0
    set sum 0.0
    foreach entry $nets {
        lassign $entry name routed hpwl
        if {![string match $pattern $name]} continue
        incr count
        set sum [expr {$sum + [ratio $routed $hpwl]}]
        lappend worst [list $name $routed $hpwl [ratio $routed $hpwl]]
    }
    set worst [lsort -real -decreasing -index 3 $worst]
    puts $out [format "%-9s %4d nets, mean ratio %.2f, worst %s at %.2f (%.0f um routed, %.0f um apart)" $group $count \
        [expr {$count ? $sum / $count : 0}] [lindex $worst 0 0] [lindex $worst 0 3] [lindex $worst 0 1] [lindex $worst 0 2]]
}
puts $out ""
puts $out [format "%-70s %10s %10s %6s" "the 200 longest signal nets" "routed um" "hpwl um" ratio]
set longest [lrange [lsort -real -decreasing -index 1 $nets] 0 199]
set detoured 0
foreach entry $longest {
    lassign $entry name routed hpwl
    if {[ratio $routed $hpwl] > 1.5} {
        incr detoured
    }
}
foreach entry $longest {
    lassign $entry name routed hpwl
    puts $out [format "%-70s %10.0f %10.0f %6.2f" $name $routed $hpwl [ratio $routed $hpwl]]
}
puts $out [format "%d of the 200 longest nets are routed over 1.5 times their half-perimeter" $detoured]
close $out
