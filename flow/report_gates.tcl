# setup slack at the clock gates' enables on a routed database at the slow corner, with its extracted parasitics
source [file join [file dirname [info script]] slow_libraries.tcl]
read_db $::env(NBFE_GATES_ODB)
set spef $::env(NBFE_GATES_SPEF)
if {![file exists $spef]} {
    error "missing parasitics $spef"
}
read_spef $spef
set ::env(NBFE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc constraints/nbfe_func.sdc

source [file join [file dirname [info script]] gate_slack.tcl]
set out [open $::env(NBFE_GATES_REPORT) w]
report_gate_slack $out
close $out
puts "gate report in $::env(NBFE_GATES_REPORT)"
