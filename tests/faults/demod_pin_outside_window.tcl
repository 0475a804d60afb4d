# deliberate test fault: one demodulator pin of revision B slides west out of its window on the south edge,
# which the floorplan check in revision B's mode must reject
read_db $::env(NBFE_FAULT_IN)
set ::env(FLOW_DIR) [file normalize flow]
source flow/plan.tcl

set port [$block findBTerm demod_tvalid]
if {$port eq "NULL"} {
    utl::error FLW 993 "no demod_tvalid port"
}
set box [$port getBBox]
set x [expr {$window_x0 - 200.0}]
place_pin -pin_name demod_tvalid -layer Metal2 -location [list $x 0.0] \
    -pin_size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]] \
    -force_to_die_boundary
puts [format "moved demod_tvalid to x %.2f um" $x]
write_db $::env(NBFE_FAULT_OUT)
