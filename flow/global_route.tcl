source $::env(FLOW_DIR)/layers.tcl

# The extracted layout of the first routed runs exceeded the platform's per-layer wire capacitance by 1.45 to 1.7
# times on long crowded nets, so repair after global routing counts 1.5 times that capacitance on the signal layers
# for slew, capacitance and setup. Hold is repaired afterwards with the platform's values, because the scaled wires made
# the fast corner's shift paths look slower than they are.
set ::wire_layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set ::setup_capacitance_scale 1.5

proc ::set_wire_capacitance {scale} {
    foreach {layer resistance capacitance} $::wire_layers {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
}
set_wire_capacitance $::setup_capacitance_scale

if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -setup {*}$args
    set_wire_capacitance 1.0
    estimate_parasitics -global_routing
    ::flow_repair_timing_helper -hold {*}$args
}

# crowding Metal2 slows detailed routing, so global routing keeps capacity back on the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
