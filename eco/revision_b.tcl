# libraries and start
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(NBFE_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set start_cells [$inst getName] \
        [list {*}[$inst getLocation] [$inst getOrient] [$master getName] [expr {[$master getType] eq "CORE_SPACER"}]]
}

# NBFE_ECO_ROUTE=0 stops after legalization, for a trial on a database that has no routing yet
set route [expr {$::env(NBFE_ECO_ROUTE) != 0}]
if {$route} {
    remove_fillers
    pin_access
    global_route -start_incremental
}

# constraints of revision B, with the tree frozen
set ::clock_tree_built 1
read_sdc $::env(NBFE_ECO_SDC)
estimate_parasitics -placement

proc ::report_ports {} {
    set outputs [get_ports {demod_tvalid demod_tlast demod_tdata[*]}]
    report_checks -corner slow -path_delay max -to $outputs -format end -group_path_count 100
    report_checks -corner slow -path_delay max -to $outputs
    report_checks -corner slow -path_delay max -from [get_ports demod_tready]
    report_checks -corner slow -path_delay max -from [get_ports {grant_valid grant_data[*]}] -format end -group_path_count 100
    report_checks -corner slow -path_delay max -from [get_ports {grant_valid grant_data[*]}]
    report_checks -corner fast -path_delay min -to $outputs
    report_checks -corner fast -path_delay min -from [get_ports demod_tready]
}
puts "ports before the change"
report_ports

# demodulator pins, in their order along the east edge, onto the south edge east of the test pins
source $::env(FLOW_DIR)/plan.tcl
set test_east 0.0
set ports {}
foreach port [$block getBTerms] {
    set box [$port getBBox]
    if {[regexp {^demod_(tvalid|tlast|tready|tdata\[[0-9]+\])$} [$port getName]]} {
        lappend ports [list [$port getName] [expr {[$box yMin] + [$box yMax]}]]
    } elseif {[$box yMin] == [[$block getDieArea] yMin]} {
        set test_east [expr {max($test_east, [$box xMax] / $dbu)}]
    }
}
set ports [lsort -integer -index 1 $ports]
set first [expr {$test_east + 20.0}]
set last [expr {$core_x1 - 40.0}]
set step [expr {($last - $first) / ([llength $ports] - 1)}]
utl::info FLW 950 "[llength $ports] demodulator pins from x $first to $last um, $step um apart"

# each pin gets a buffer of its own beside it, and the port buffer that stays at the register drives the long net
set pin_buffer_y [expr {$core_y0 + 2 * $row_height}]
set changed_nets {}
set changed_cells {}
set index 0
foreach entry $ports {
    set name [lindex $entry 0]
    set x [expr {round(($first + $index * $step) / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -pin_size {0.20 1.00} -force_to_die_boundary
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net $name] -location [list $x $pin_buffer_y] \
        -buffer_name eco_b_[regsub -all {[][]} $name _]]
    foreach pin [[$block findInst [get_full_name $buffer]] getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend changed_nets $net
        foreach other [$net getITerms] {
            lappend changed_cells [$other getInst]
        }
    }
    incr index
}

# grant inputs, whose budget rose, may resize their port buffers
foreach port [$block getBTerms] {
    if {![regexp {^grant_(valid|data\[[0-9]+\])$} [$port getName]]} continue
    set net [$port getNet]
    lappend changed_nets $net
    foreach pin [$net getITerms] {
        lappend changed_cells [$pin getInst]
    }
}

# The repair is fenced to the nets and cells of the moved and re-budgeted ports, because paths elsewhere that met
# timing once routed can read short under placement parasitics, and repairing them would spend the cell budget.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach cell [lsort -unique $changed_cells] {
    unset_dont_touch [sta::find_instance [$cell getName]]
}
foreach net [lsort -unique $changed_nets] {
    unset_dont_touch [sta::find_net [$net getName]]
}
# The long nets to the new pins are repaired to half the Liberty slew limit, because routing them adds detours that
# placement parasitics do not show.
repair_design -slew_margin 50 -cap_margin 20 -verbose
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# cells added and moved, checked against the budget before routing and again at the end, and fill counted apart
proc ::count_changes {block start_cells} {
    set limit [expr {[info exists ::env(NBFE_ECO_CELL_LIMIT)] ? $::env(NBFE_ECO_CELL_LIMIT) : 1000}]
    set added 0
    set moved 0
    set resized 0
    set fill 0
    set fill_changed 0
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
        incr fill $spacer
        if {![dict exists $start_cells $name]} {
            if {$spacer} {
                incr fill_changed
            } else {
                incr added
            }
            continue
        }
        dict set present $name 1
        lassign [dict get $start_cells $name] x y orient master
        set same_place [expr {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]}]
        set same_master [expr {[[$inst getMaster] getName] eq $master}]
        if {$spacer} {
            incr fill_changed [expr {!($same_place && $same_master)}]
        } else {
            incr moved [expr {!$same_place}]
            incr resized [expr {!$same_master}]
        }
    }
    set removed 0
    dict for {name entry} $start_cells {
        if {[dict exists $present $name]} continue
        if {[lindex $entry 4]} {
            incr fill_changed
        } else {
            incr removed
        }
    }
    utl::info FLW 951 "cells added $added, moved $moved, resized $resized, removed $removed"
    if {$fill > 0} {
        utl::info FLW 954 "fill cells added, moved or removed $fill_changed"
    }
    if {$added + $moved > $limit} {
        utl::error FLW 952 "[expr {$added + $moved}] cells added or moved, over the limit of $limit"
    }
}

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 3] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement -verbose
count_changes $block $start_cells

estimate_parasitics -placement
puts "ports after the change"
report_ports

# nets whose pins changed or moved lose their wires and are routed again, with the rest still locked
if {$route} {
    set nets {}
    foreach entry $ports {
        lappend nets [[$block findBTerm [lindex $entry 0]] getNet]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] x y orient master
            if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq [list $x $y $orient $master]} continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$pin getNet]
            }
        }
    }
    set stripped 0
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    utl::info FLW 953 "wires removed from $stripped nets"

    # Overflow that the start already carries over R0 and R1 would stop the reroute (GRT-0232), and detailed routing
    # resolves it on the real tracks, so congestion is allowed here.
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

    # new long nets can break antenna rules, and a diode needs its net routed again
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$route} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
}
global_connect
count_changes $block $start_cells

set result [expr {$route ? "6_1_fill" : "eco_placed"}]
write_db $::env(RESULTS_DIR)/$result.odb
write_sdc $::env(RESULTS_DIR)/$result.sdc
