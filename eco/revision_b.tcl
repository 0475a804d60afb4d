source $::env(PROJECT_DIR)/eco/route_eco.tcl
set eco::stem 6_0_eco
eco::read_routed $::env(NBFE_ECO_START)
set block [ord::get_db_block]

# constraints of revision B on the frozen tree
set ::clock_tree_built 1
read_sdc $::env(NBFE_ECO_SDC)

set demod_outputs [get_ports {demod_tvalid demod_tlast demod_tdata[*]}]
set grant_inputs [get_ports {grant_valid grant_data[*]}]
proc ::report_ports {} {
    report_checks -corner slow -path_delay max -to $::demod_outputs -format end -group_path_count 100
    report_checks -corner slow -path_delay max -to $::demod_outputs -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 3
    report_checks -corner slow -path_delay max -from [get_ports demod_tready] -fields {input_pin slew cap} -digits 3
    report_checks -corner slow -path_delay max -from $::grant_inputs -format end -group_path_count 100
    report_checks -corner slow -path_delay max -from $::grant_inputs -fields {input_pin slew cap} -digits 3
    report_checks -corner fast -path_delay min -to $::demod_outputs -digits 3
    report_checks -corner fast -path_delay min -from [get_ports demod_tready] -digits 3
    report_checks -corner fast -path_delay min -from $::grant_inputs -digits 3
}

# start timing on revision A's extracted wires
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(NBFE_ECO_SPEF)
}
puts "ports before the change"
report_ports

eco::begin

# demodulator pins onto the south window, in their order around the south-east corner
source $::env(FLOW_DIR)/plan.tcl
set demod_ports [list demod_tvalid demod_tready demod_tlast]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend demod_ports "demod_tdata\[$bit\]"
}
set step [expr {($window_x1 - $window_x0) / ([llength $demod_ports] - 1)}]
set pin_buffer_y [expr {$core_y0 + 2 * $row_height}]
set changed_cells {}
set changed_nets {}
set index 0
foreach name $demod_ports {
    set x [expr {round(($window_x0 + $index * $step) / $site_width) * $site_width}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -pin_size {0.20 1.00} -force_to_die_boundary

    # each pin gets a buffer of its own, so that the port's drive does not depend on where its register stands
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] -location [list $x $pin_buffer_y] \
        -buffer_name eco_b_[regsub -all {[][]} $name _]]
    foreach pin [[$block findInst [get_full_name $buffer]] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend changed_nets [$net getName]
        foreach other [$net getITerms] {
            lappend changed_cells [[$other getInst] getName]
        }
    }
    incr index
}
utl::info FLW 950 "[llength $demod_ports] demodulator pins from x $window_x0 to $window_x1 um, $step um apart"

# grant inputs, whose budget rose
foreach port [$block getBTerms] {
    if {![regexp {^grant_(valid|data\[[0-9]+\])$} [$port getName]]} continue
    set net [$port getNet]
    lappend changed_nets [$net getName]
    foreach pin [$net getITerms] {
        lappend changed_cells [[$pin getInst] getName]
    }
}

# fenced repair
# The repair sees placement parasitics, which read some paths shorter than their routed wires. Every cell and net
# outside the demodulator and grant ports is therefore held, so that no repair spends the cell budget elsewhere.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name [lsort -unique $changed_cells] {
    unset_dont_touch [sta::find_instance $name]
}
foreach name [lsort -unique $changed_nets] {
    unset_dont_touch [sta::find_net $name]
}

# Sign-off takes the slow corner's capacitance 12% above the nominal extraction, so the new long nets are estimated
# with 1.12 times the platform's wire capacitance. On a trial the placement estimate of the worst of those nets came
# within 6% of its extracted capacitance.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.12 * 1.73072E-04}]
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 20 -verbose

# the grant pins' hold delay cells stay
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose

# hold with the platform's capacitance, so that short paths are not seen slower than they are
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# cells added and moved, the specification's limit being 1,000
proc ::check_cell_limit {} {
    lassign [eco::report_changes] added moved
    if {$added + $moved > 1000} {
        utl::error FLW 952 "[expr {$added + $moved}] cells added or moved, over the limit of 1000"
    }
}

eco::legalize
check_cell_limit

estimate_parasitics -placement
puts "ports after the change"
report_ports

# changed nets routed again on the routed start, then fill, with antenna diodes counted among the new cells
# NBFE_ECO_ROUTE=0 stops before routing, for a trial
if {$::env(NBFE_ECO_ROUTE)} {
    eco::reroute
    check_cell_limit
    eco::finish $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    write_db $::env(RESULTS_DIR)/eco_placed.odb
    write_sdc $::env(RESULTS_DIR)/eco_placed.sdc
}
