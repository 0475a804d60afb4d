source $::env(FLOW_DIR)/layers.tcl

# The repair after global routing reads wire capacitance from the platform's per-layer values, which the extracted
# layout of the first routed run exceeded by 1.45 to 1.7 times on the long nets around R0 and R1, where the routes
# crowd. The repair therefore counts 1.5 times the platform's capacitance on the signal layers.
foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.5 * $capacitance}]
}
