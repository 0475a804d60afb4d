namespace eval eco {
    variable stem 6_0_eco
    variable cells {}
    variable pins {}
}

# libraries and the routed database
proc eco::read_routed {odb_file} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
    read_db $odb_file
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FLOW_DIR)/layers.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# cell places and net pins at the start, against which changes are found
proc eco::cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

proc eco::net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend pins [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $pins]
}

proc eco::signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Extraction puts every net's wire in driver order, as paths of many points with branches, and the router misreads
# such wires when it reads them back, stopping at wire ends on macro and port pins (DRT-1010) or drawing shorts. Wires
# must therefore be as the router wrote them, one segment or via to a path, so parasitics are extracted in a session
# of their own.
proc eco::check_wire_form {} {
    set ordered 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
                set points 0
            }
            if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                incr points
            }
            if {$points > 2 || $op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                incr ordered
                break
            }
        }
    }
    if {$ordered > 0} {
        utl::error FLW 960 "$ordered nets have wires in driver order, as extraction leaves them, which the router\
            misreads"
    }
}

proc eco::begin {} {
    variable cells
    variable pins
    check_wire_form
    remove_fillers
    set cells [cell_state]
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    global_route -start_incremental
}

# new and resized cells are legalized around every other cell, which stays where it is
proc eco::legalize {} {
    variable cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
        if {[lindex [dict get $cells $name] 3] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# nets of new, moved or resized cells and nets whose pins differ from the start
proc eco::changed_nets {} {
    variable cells
    variable pins
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
            if {$now eq [dict get $cells $name]} continue
        }
        foreach term [$inst getITerms] {
            if {[signal_net [$term getNet]]} {
                dict set nets [[$term getNet] getName] [$term getNet]
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

proc eco::report_changes {} {
    variable cells
    set added 0
    set moved 0
    set resized 0
    set fill 0
    set present {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                incr fill
            } else {
                incr added
            }
            continue
        }
        dict set present $name 1
        lassign [dict get $cells $name] x y orient master
        incr moved [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]}]
        incr resized [expr {[[$inst getMaster] getName] ne $master}]
    }
    set removed [expr {[dict size $cells] - [dict size $present]}]
    utl::info FLW 971 "cells added $added, moved $moved, resized $resized, removed $removed, fill cells placed $fill"
    return [list $added $moved $resized $removed]
}

# the flow's own router settings, as the route stage builds them
proc eco::route_arguments {} {
    variable stem
    set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt]
    if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
        return [concat $arguments $::env(DETAILED_ROUTE_ARGS)]
    }
    foreach {variable option} {
        dbProcessNode -db_process_node
        OR_SEED -or_seed
        OR_K -or_k
        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
        REPAIR_PDN_VIA_LAYER -repair_pdn_vias
        DETAILED_ROUTE_END_ITERATION -droute_end_iter
    } {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend arguments $option $::env($variable)
        }
    }
    if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN) == 1} {
        lappend arguments -disable_via_gen
    }
    return [concat $arguments -verbose 1]
}

# Read back in a new session, the routed layout shows about a hundred Metal1 and Metal2 spacing violations under the
# clock nets' non-default rule, which the route stage had not counted, and the router moves some 40 clock and
# neighbouring nets to clear them. Unchanged nets therefore have their rule detached while the router runs.
proc eco::detach_rules {changed} {
    set rules {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
        dict set rules [$net getName] [list $net $rule]
        $net setNonDefaultRule NULL
    }
    utl::info FLW 973 "non-default rules held off [dict size $rules] unchanged nets"
    return $rules
}

proc eco::attach_rules {rules} {
    dict for {name entry} $rules {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}

proc eco::reroute {} {
    variable stem
    set changed {}
    foreach net [changed_nets] {
        dict set changed [$net getName] $net
    }
    set stripped 0
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    utl::info FLW 972 "wires removed from $stripped of [dict size $changed] changed nets"

    # Overflow that the routed start already carries over R0 and R1 would stop the reroute (GRT-0232), and detailed
    # routing resolves it on the real tracks, so congestion is allowed here.
    global_route -end_incremental -allow_congestion

    check_wire_form
    set rules [detach_rules $changed]
    set arguments [route_arguments]
    detailed_route {*}$arguments

    # antenna repair, as the route stage runs it
    set skip [expr {[info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT) == 1}]
    if {!$skip && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
        set iterations 1
        if {[repair_antennas]} {
            detailed_route {*}$arguments
        }
        while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$arguments
            incr iterations
        }
    }
    attach_rules $rules
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
    return $stripped
}

# capacitance of a net at one corner, {pin wire} in pF, from the parasitics in force: the larger of the rise and fall
# figures that report_net gives
proc eco::net_capacitance {net_name corner} {
    variable stem
    set file [file join $::env(RESULTS_DIR) ${stem}_net.txt]
    report_net -scene $corner -digits 5 $net_name > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set caps {}
    foreach kind {Pin Wire} {
        if {![regexp "$kind capacitance: (\[0-9.\]+(?:e\[+-\]?\[0-9\]+)?)(?:-(\[0-9.\]+(?:e\[+-\]?\[0-9\]+)?))?" $text -> low high]} {
            utl::error FLW 941 "no $kind capacitance in the report of net $net_name: $text"
        }
        lappend caps [expr {$high eq "" ? $low : max($low, $high)}]
    }
    return $caps
}

# the slow corner's max_capacitance of each output pin of the standard cells, in pF, from the Liberty files
proc eco::capacitance_limit {master pin} {
    variable limits
    if {![info exists limits]} {
        set limits {}
        foreach file $::env(SLOW_LIB_FILES) {
            set handle [open $file]
            set text [read $handle]
            close $handle
            set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
            lappend starts [list [string length $text] [string length $text]]
            for {set index 0} {$index < [llength $starts] - 1} {incr index} {
                set begin [lindex $starts $index 0]
                set end [lindex $starts [expr {$index + 1}] 0]
                set cell_text [string range $text $begin $end]
                regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $cell_text -> cell
                foreach part [lrange [regexp -all -inline -indices {\n\s*pin\s*\(} $cell_text] 0 end] {
                    set pin_text [string range $cell_text [lindex $part 0] end]
                    if {![regexp {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $pin_text -> pin_name]} continue
                    set next [regexp -inline -indices -start 1 {\n\s*pin\s*\(} $pin_text]
                    if {$next ne ""} {
                        set pin_text [string range $pin_text 0 [lindex $next 0 0]]
                    }
                    if {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $pin_text -> limit]} {
                        dict set limits $cell/$pin_name $limit
                    }
                }
            }
        }
        if {![dict exists $limits sg13g2_buf_1/X]} {
            utl::error FLW 942 "no max_capacitance of sg13g2_buf_1/X read from $::env(SLOW_LIB_FILES)"
        }
    }
    if {![dict exists $limits $master/$pin]} {
        return ""
    }
    return [dict get $limits $master/$pin]
}

# Wires are estimated from placement where the ECO changes them. Routed wires can run well beyond the estimate where
# the routes are crowded: on one layout a fanout buffer of the ECO, a sg13g2_buf_1 estimated by wire load, drove a
# net over 1.2 mm whose extracted load at the slow corner was 303.9 fF against its limit of 300 fF. The ratio of
# extracted to estimated wire capacitance is therefore measured on the start's own long nets, before its extracted
# parasitics are read, and its largest value is the factor by which every changed net's estimated wire is taken.
proc eco::estimated_long_wires {min_length min_wire} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {$box eq "NULL"} continue
        set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
        if {$length < $min_length} continue
        set wire [lindex [net_capacitance [$net getName] slow] 1]
        if {$wire >= $min_wire} {
            dict set wires [$net getName] $wire
        }
    }
    return $wires
}

proc eco::wire_factor {estimated} {
    set ratios {}
    dict for {name wire} $estimated {
        lappend ratios [expr {[lindex [net_capacitance $name slow] 1] / $wire}]
    }
    set count [llength $ratios]
    if {$count < 100} {
        utl::error FLW 943 "only $count long nets to compare extracted and estimated wires, at least 100 needed"
    }
    set ratios [lsort -real $ratios]
    set median [lindex $ratios [expr {$count / 2}]]
    set high [lindex $ratios [expr {int(0.99 * $count)}]]
    set factor [lindex $ratios end]
    utl::info FLW 944 [format "extracted over estimated wire capacitance on %d long nets: median %.2f, 99%% %.2f,\
        largest %.2f" $count $median $high $factor]
    return $factor
}

# Each driver of a net that the ECO adds, or whose pins it changes, is sized up in its family until its pins' load and
# the estimated wire times the factor fit its limit, or no larger cell of the family may be used.
proc eco::size_for_routes {factor} {
    variable pins
    set db [ord::get_db]
    set sized 0
    foreach net [changed_nets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        # a net with the pins that it had at the start keeps its extracted load, which the repair above has judged
        set name [$net getName]
        if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        set start [[$inst getMaster] getName]
        while 1 {
            set master [[$inst getMaster] getName]
            set limit [capacitance_limit $master $pin]
            if {$limit eq ""} break
            lassign [net_capacitance [$net getName] slow] pin_cap wire_cap
            set load [expr {$pin_cap + $factor * $wire_cap}]
            if {$load <= $limit} break
            set bigger NULL
            if {[regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
                set name $family[expr {2 * $drive}]
                set barred 0
                foreach pattern $::env(DONT_USE_CELLS) {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred} {
                    set bigger [$db findMaster $name]
                }
            }
            if {$bigger eq "NULL"} {
                utl::warn FLW 945 [format "%s (%s) drives %s with %.3f pF at the wire factor, over its limit of %.3f\
                    pF, and has no larger cell" [$inst getName] $master [$net getName] $load $limit]
                break
            }
            $inst swapMaster $bigger
        }
        if {[[$inst getMaster] getName] ne $start} {
            utl::info FLW 946 "[$inst getName] sized up from $start to [[$inst getMaster] getName] for the load of\
                [$net getName]"
            incr sized
        }
    }
    utl::info FLW 947 "$sized drivers of changed nets sized up for their routed load"
    return $sized
}

proc eco::finish {odb_file} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    report_changes
    write_db $odb_file
}
