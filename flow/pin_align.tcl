# each pt_out pin moves into the row of its output buffer, so that the bit runs straight over R0 or R1 on Metal5, since no
# vertical layer is free over the macros, and global routing cannot make even a small jog there
source $::env(FLOW_DIR)/plan.tcl

set wanted {}
foreach port [$block getBTerms] {
    if {![string match pt_out* [$port getName]]} continue
    set driver ""
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        utl::error FLW 940 "[$port getName] has no driver"
    }
    set box [$driver getBBox]
    lappend wanted [list [$port getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# pins kept beside the macros and at least two tracks apart, pushed up from the bottom and then down from the top
set track 0.42
set low [expr {ceil(($pair_bottom + 2.0) / $track) * $track}]
set high [expr {floor(($pair_top - 2.0) / $track) * $track}]
set names {}
set places {}
set previous -1e9
foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name y
    set y [expr {min(max(round($y / $track) * $track, $low, $previous + 2 * $track), $high)}]
    lappend names $name
    lappend places $y
    set previous $y
}
set next 1e9
for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set y [expr {min([lindex $places $index], $next - 2 * $track)}]
    if {$y < $low} {
        utl::error FLW 941 "pt_out pins no longer fit beside R0 and R1"
    }
    lset places $index $y
    set next $y
}
foreach name $names y $places {
    place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -pin_size {1.00 0.20} -force_to_die_boundary
}
