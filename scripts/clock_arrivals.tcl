# Every register's clock arrival at the slow corner, with the clock cells on its path, from a database after the tree.
# Run from the project's root (or from a checkout of the release whose database it is, for its own constraints):
#   NBFE_ARRIVAL_ODB       the database
#   NBFE_ARRIVAL_WIRES     "placement", "global_route" (the database's routing guides) or a SPEF file
#   NBFE_ARRIVAL_OUT       the list written: pin, cell, arrival in ns, then the clock drivers from the register back
#                          to the root, each as cell:arrival
# scripts/clock_arrivals.py reads such lists.
source flow/slow_libraries.tcl
read_db $::env(NBFE_ARRIVAL_ODB)
set ::env(NBFE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc constraints/nbfe_func.sdc
set wires $::env(NBFE_ARRIVAL_WIRES)
if {$wires eq "placement" || $wires eq "global_route"} {
    source $platform/setRC.tcl
    estimate_parasitics [dict get {placement -placement global_route -global_routing} $wires]
} elseif {[file exists $wires]} {
    read_spef $wires
} else {
    error "NBFE_ARRIVAL_WIRES: $wires is neither placement, global_route nor a file"
}

set out [open $::env(NBFE_ARRIVAL_OUT) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set chain {}
    set at $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
        if {$driver eq ""} break
        set driving [get_cells -of_objects $driver]
        lappend chain "[get_property $driving ref_name]:[format %.3f [get_property $driver arrival_max_rise]]"
        set at [get_pins -quiet [get_full_name $driving]/A]
        if {$at eq ""} { set at [get_pins -quiet [get_full_name $driving]/CLK] }
        if {$at eq ""} break
    }
    puts $out "[get_full_name $pin] $master [format %.4f $arrival] [join $chain ,]"
    incr count
}
close $out
if {$count == 0} {
    error "no register clock pin found"
}
puts "clock_arrivals: $count registers written to $::env(NBFE_ARRIVAL_OUT)"
