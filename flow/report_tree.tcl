# the clock tree right after it is built, at the slow corner with placement wires: insertion delay, each gate's lead
# over the registers it clocks, and the latency and skew of the port registers
source [file join [file dirname [info script]] slow_libraries.tcl]
read_db $::env(NBFE_TREE_ODB)
set ::env(NBFE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc constraints/nbfe_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

proc ::arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc ::spread {name values} {
    if {[llength $values] == 0} {
        error "$name: no registers"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-26s %6d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f  from mean %6.3f ns" $name [llength $values] \
        $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# register clock pins behind a clock driver, through the tree's buffers and inverters
proc ::sinks_below {driver} {
    set arrivals {}
    set pending [list $driver]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pending [get_pins [get_full_name $cell]/[expr {[string match *inv* $master] ? "Y" : "X"}]]
            } elseif {[get_property $load is_clock]} {
                lappend arrivals [arrival $load]
            }
        }
    }
    return $arrivals
}

set report_dir $::env(NBFE_REPORT_DIR)
file mkdir $report_dir
set out [open $report_dir/tree.txt w]

# register clock pins of core_clk
set core_pins {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lindex [split [get_full_name $pin] /] end] eq "CLK"} {
        lappend core_pins $pin
    }
}
set arrivals {}
foreach pin $core_pins { lappend arrivals [arrival $pin] }
puts $out [spread "core_clk registers" $arrivals]

# port registers: those that capture an input of a core_clk budget or launch such an output
set port_registers [dict create]
foreach register [get_fanout -flat -from [concat $dfe_inputs $pass_inputs $grant_inputs $demod_inputs] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $register] 1
}
foreach register [get_fanin -flat -to [concat $pass_outputs $grant_outputs $demod_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $register] 1
}
set port_arrivals {}
foreach pin $core_pins {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $owner]} { lappend port_arrivals [arrival $pin] }
}
puts $out [spread "port registers" $port_arrivals]

# gates: lead of the mean arrival at the registers behind each gate over the arrival at its clock pin
puts $out ""
puts $out [format "%-60s %6s %8s %8s %8s" gate sinks "clock" "mean" "lead"]
set leads {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set name [get_full_name $gate]
    set gate_arrival [arrival [get_pins $name/CLK]]
    set sinks [sinks_below [get_pins $name/GCLK]]
    if {[llength $sinks] == 0} {
        error "$name clocks no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    lappend leads [expr {$mean - $gate_arrival}]
    puts $out [format "%-60s %6d %8.3f %8.3f %8.3f" $name [llength $sinks] $gate_arrival $mean [expr {$mean - $gate_arrival}]]
}
puts $out ""
puts $out [spread "gate leads" $leads]

puts $out ""
source [file join [file dirname [info script]] gate_slack.tcl]
report_gate_slack $out
close $out
puts "tree report in $report_dir/tree.txt"
