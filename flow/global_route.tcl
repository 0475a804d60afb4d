source $::env(FLOW_DIR)/layers.tcl

# Extracted against estimated capacitance on route-2 and route-3 (runs/cap_ratio.rst) came out at 0.81 to 0.89 on
# Metal2 to Metal4 and at 1.85 to 2.16 on Metal5, whose platform value is half of Metal3's although the extraction rules
# give both about the same. With sign-off's 1.12 on the slow corner's extracted capacitance, slew, capacitance and setup
# repair therefore count Metal5 at 2.4 times the platform's capacitance and the other layers at 1.0. Hold is repaired
# afterwards with the platform's values, so that short paths are not seen slower than they are.
set ::wire_layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set ::setup_capacitance_scale {Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 2.4}

proc ::set_wire_capacitance {scales} {
    foreach {layer resistance capacitance} $::wire_layers {
        set scale [expr {[dict exists $scales $layer] ? [dict get $scales $layer] : 1.0}]
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
}
set_wire_capacitance $::setup_capacitance_scale

if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -setup {*}$args
    set_wire_capacitance {}
    estimate_parasitics -global_routing
    ::flow_repair_timing_helper -hold {*}$args
}

# crowding Metal2 slows detailed routing, so global routing keeps capacity back on the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
