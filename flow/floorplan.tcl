source $::env(FLOW_DIR)/plan.tcl

proc ::macro_index {inst} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 901 "[$inst getName] carries no channel or antenna index"
    }
    return $index
}

proc ::add_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max(round($x0 * $dbu), [$core xMin])}]
    set y0 [expr {max(round($y0 * $dbu), [$core yMin])}]
    set x1 [expr {min(round($x1 * $dbu), [$core xMax])}]
    set y1 [expr {min(round($y1 * $dbu), [$core yMax])}]
    return [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

# capture buffers, macro 2c + a for channel c and antenna a, channel 0 on the north edge with pins down and channel 1 mirrored on the south edge
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} continue
    set index [macro_index $inst]
    set channel [expr {$index / 2}]
    set antenna [expr {$index % 2}]
    if {$channel == 0} {
        set y $north_strip_y
        set orientation R0
    } else {
        set y $south_strip_y
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $capture_x($antenna) $y] -orientation $orientation -exact
    lappend placed $inst
}

# repetition buffers in the north-east corner, both with pins down, R0 above R1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $repetition_master} continue
    set y [expr {[macro_index $inst] == 0 ? $r0_y : $r1_y}]
    place_macro -macro_name [$inst getName] -location [list $repetition_x $y] -orientation R0 -exact
    lappend placed $inst
}

if {[llength $placed] != 6} {
    utl::error FLW 902 "expected six SRAM macros, found [llength $placed]"
}

# halos, narrower on the pin edge where the interface rows sit
foreach inst $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set below [expr {$pins_down ? $pin_side_halo : $halo}]
    set above [expr {$pins_down ? $halo : $pin_side_halo}]
    add_blockage [expr {$x0 - $halo}] [expr {$y0 - $below}] [expr {$x1 + $halo}] [expr {$y1 + $above}]
}

# the channel between the two capture buffers of a strip takes only a little logic
foreach strip_y [list $north_strip_y $south_strip_y] {
    set channel [add_blockage [expr {$capture_x(0) + $capture_width}] $strip_y $capture_x(1) [expr {$strip_y + $capture_height}]]
    $channel setSoft
}
