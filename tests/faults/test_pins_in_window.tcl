# deliberate test fault: the test pins slide east into revision B's window on the south edge,
# which the floorplan check must reject
read_db $::env(NBFE_FAULT_IN)
set ::env(FLOW_DIR) [file normalize flow]
source flow/plan.tcl

set ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in {test_mode scan_en} || [string match scan_in* $name] || [string match scan_out* $name]} {
        lappend ports $port
    }
}
if {![llength $ports]} {
    utl::error FLW 992 "no test ports found"
}

# whole tracks east, so that the east end of the group lands in the middle of the window
set east 0
foreach port $ports {
    set east [expr {max($east, [[$port getBBox] xMax])}]
}
set track [expr {round($site_width * $dbu)}]
set shift [expr {round((($window_x0 + $window_x1) / 2.0 * $dbu - $east) / $track) * $track}]

foreach port $ports {
    set box [$port getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + $shift) / $dbu}]
    place_pin -pin_name [$port getName] -layer Metal2 -location [list $x 0.0] \
        -pin_size [list [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}]] \
        -force_to_die_boundary
}
puts [format "moved %d test pins %.2f um east" [llength $ports] [expr {$shift / $dbu}]]
write_db $::env(NBFE_FAULT_OUT)
