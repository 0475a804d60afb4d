set failures {}
proc ::fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc ::pass {message} {
    puts "ok: $message"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
if {[info exists ::env(NBFE_CHECK_DEF)]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [glob $sram_lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef] {
        read_lef $lef
    }
    read_def $::env(NBFE_CHECK_DEF)
    set source $::env(NBFE_CHECK_DEF)
} else {
    read_db $::env(NBFE_CHECK_ODB)
    set source $::env(NBFE_CHECK_ODB)
}
puts "checking $source"
set ::env(FLOW_DIR) [file normalize flow]
source flow/plan.tcl

# outline and utilization
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$die_x1 / $die_y1}]
if {$aspect < 1.4 || $aspect > 1.6} {
    fail [format "die aspect %.2f is not about 3:2 with the long side east-west" $aspect]
} else {
    pass [format "die %.1f x %.1f um, aspect %.2f" $die_x1 $die_y1 $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(buf|fill|decap|tie|antenna)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set minimum_width [expr {2 * $capture_width + $repetition_width + $capture_gap + 24.5}]
if {$utilization > 56.0 || ($utilization < 40.0 && $core_width > $minimum_width + 1.0)} {
    fail [format "utilization %.1f%% (cells without buffers, and macros) is far from the starting 48%%" $utilization]
} else {
    pass [format "utilization %.1f%% without buffers" $utilization]
}

# macro placement, grid and orientation
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is outside the core"
    }
    if {![regexp {\[([0-9]+)\\?\]} $name -> index]} {
        fail "$name carries no index"
        continue
    }
    set master [[$inst getMaster] getName]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set orient [$inst getOrient]
    if {$master eq $capture_master} {
        set channel [expr {$index / 2}]
        set want [expr {$channel == 0 ? "R0" : "MX"}]
        set edge_ok [expr {$channel == 0 ? $y1 > $core_y1 - $row_height : $y0 < $core_y0 + $row_height}]
        set label "capture buffer $index"
    } else {
        set want R0
        set edge_ok [expr {$x1 >= $core_x1 - $halo && ($index == 0 ? $y1 >= $core_y1 - $halo : 1)}]
        set label "repetition buffer R$index"
        dict set macros R$index $inst
    }
    if {$orient ne $want} {
        fail "$label ($name) is $orient, not $want"
    } elseif {!$edge_ok} {
        fail "$label ($name) is not on its edge of the floorplan"
    } else {
        pass "$label $orient on its edge"
    }
}

# R1 below R0 on the east edge, with slice 0's channel between them
if {[dict exists $macros R0] && [dict exists $macros R1]} {
    set upper [[dict get $macros R0] getBBox]
    set lower [[dict get $macros R1] getBBox]
    set channel [expr {([$upper yMin] - [$lower yMax]) / $dbu}]
    if {abs($channel - $slice_channel) > 0.15 * $slice_channel} {
        fail [format "R1 stands %.1f um below R0, not about %.0f um" $channel $slice_channel]
    } else {
        pass [format "R1 %.1f um below R0" $channel]
    }
} else {
    fail "R0 and R1 not both found"
}

# halo blockages around every macro, and no cell inside them
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set want [list [expr {[$box xMin] - round($halo * $dbu)}] \
        [expr {[$box yMin] - round(($pins_down ? $pin_side_halo : $halo) * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] \
        [expr {[$box yMax] + round(($pins_down ? $halo : $pin_side_halo) * $dbu)}]]
    set want [list [expr {max([lindex $want 0], [$core xMin])}] [expr {max([lindex $want 1], [$core yMin])}] \
        [expr {min([lindex $want 2], [$core xMax])}] [expr {min([lindex $want 3], [$core yMax])}]]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1]
            && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            set found 1
        }
    }
    if {!$found} {
        fail "[$inst getName] has no halo blockage"
    }
    lappend halo_boxes $want
}
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
        set legal 0
        break
    }
}
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $halo_boxes {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr intruders
        }
    }
}
if {!$legal} {
    pass "halo blockages present (cells not legalized yet, so their positions are not judged)"
} elseif {$intruders} {
    fail "$intruders cells lie inside a macro or its halo"
} else {
    pass "halos kept free"
}

# pins by interface and edge
proc ::pin_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin] $area] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin] $area] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin] $area] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin] $area] }
        }
    }
    return {none none 0 {}}
}
# revision B moves the demodulator stream into its window on the south edge
set revision a
if {[info exists ::env(NBFE_CHECK_REVISION)]} {
    set revision $::env(NBFE_CHECK_REVISION)
}
if {$revision ni {a b}} {
    fail "unknown revision $revision"
}
set demod_side [expr {$revision eq "b" ? "south" : "east"}]
puts "revision $revision"
set sides [list \
    dfe_* west pt_in* west pt_out* east demod_* $demod_side \
    grant_* north sf_strobe north ring_* north core_clk north core_rst_n north \
    test_mode south scan_* south]
set free_dbu [expr {round(($strip_east + $halo) * $dbu)}]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want none
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    lassign [pin_side $bterm] side layer along
    if {$want eq "none"} {
        fail "port $name belongs to no interface of the pin plan"
        incr misplaced
    } elseif {$side ne $want} {
        fail "port $name is on the $side edge, not $want"
        incr misplaced
    } elseif {$layer ni {Metal2 Metal3}} {
        fail "port $name is on $layer"
        incr misplaced
    } elseif {$side in {north south} && $along < $free_dbu} {
        fail "port $name sits over the capture strip"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "every port on its interface's edge, on Metal2 or Metal3"
}

# obstacles and standard-cell rows
proc ::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc ::blockers {area} {
    set names {}
    foreach {name box} $::obstacles {
        if {[overlaps $area $box]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}
proc ::reaches_rows {area} {
    foreach box $::row_boxes {
        if {[overlaps $area $box]} {
            return 1
        }
    }
    return 0
}
proc ::core_um {value origin} {
    format %.1f [expr {($value - $origin) / $::dbu}]
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_boxes $obstacles
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set label "blockage at core x [core_um [$box xMin] [$core xMin]], y [core_um [$box yMin] [$core yMin]] um"
    set most 0
    foreach {name macro} $macro_boxes {
        lassign $macro x0 y0 x1 y1
        set shared [expr {(min($x1, [$box xMax]) - max($x0, [$box xMin]) + 1) * (min($y1, [$box yMax]) - max($y0, [$box yMin]) + 1)}]
        if {[overlaps $area [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]] && $shared > $most} {
            set label "blockage around $name"
            set most $shared
        }
    }
    lappend obstacles $label $area
}
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# straight path inward from every pin
# A port register must find rows within this depth of its pin.
set escape_depth 100.0
set depth [expr {round($escape_depth * $dbu)}]
set blocked {}
set rowless {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side layer along area
    if {$side eq "none"} continue
    lassign $area x0 y0 x1 y1
    switch $side {
        west { set path [list [$die xMin] $y0 [expr {[$core xMin] + $depth}] $y1] }
        east { set path [list [expr {[$core xMax] - $depth}] $y0 [$die xMax] $y1] }
        south { set path [list $x0 [$die yMin] $x1 [expr {[$core yMin] + $depth}]] }
        north { set path [list $x0 [expr {[$core yMax] - $depth}] $x1 [$die yMax]] }
    }
    incr pin_count
    set name [$bterm getName]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set found [blockers $path]
    if {[llength $found]} {
        dict lappend blocked $bus [list $name $found]
    } elseif {![reaches_rows $path]} {
        dict lappend rowless $bus $name
    }
}
dict for {bus items} $blocked {
    set items [lsort -dictionary -index 0 $items]
    set found {}
    foreach item $items {
        lappend found {*}[lindex $item 1]
    }
    fail [format "%s pins meet %s within %.0f um of the core edge (%d, first %s)" $bus \
        [join [lsort -unique $found] {, }] $escape_depth [llength $items] [lindex $items 0 0]]
}
dict for {bus names} $rowless {
    set names [lsort -dictionary $names]
    fail [format "%s pins meet no standard-cell row within %.0f um of the core edge (%d, first %s)" \
        $bus $escape_depth [llength $names] [lindex $names 0]]
}
if {$pin_count && ![dict size $blocked] && ![dict size $rowless]} {
    pass [format "%d signal pins have a straight path of %.0f um into standard-cell rows" $pin_count $escape_depth]
} elseif {!$pin_count} {
    fail "no placed signal pins"
}

# pass-through band, edge to edge
set band_margin 10.0
set band_low {}
set band_high {}
foreach bterm [$block getBTerms] {
    if {![string match pt_in* [$bterm getName]] && ![string match pt_out* [$bterm getName]]} continue
    set area [lindex [pin_side $bterm] 3]
    if {$area eq {}} continue
    lappend band_low [lindex $area 1]
    lappend band_high [lindex $area 3]
}
if {![llength $band_low]} {
    fail "no placed pt_in or pt_out pins mark the pass-through band"
} else {
    set band [list [$core xMin] [expr {[tcl::mathfunc::min {*}$band_low] - round($band_margin * $dbu)}] \
        [$core xMax] [expr {[tcl::mathfunc::max {*}$band_high] + round($band_margin * $dbu)}]]
    set span "core y [core_um [lindex $band 1] [$core yMin]] to [core_um [lindex $band 3] [$core yMin]] um"
    set found [blockers $band]
    foreach name $found {
        fail "$name stands in the pass-through band ($span)"
    }
    if {![llength $found]} {
        pass "pass-through band ($span) free of macros and halos from the west to the east edge"
    }
}

# revision B's window on the south edge
set window [list [expr {round($window_x0 * $dbu)}] [$die yMin] [expr {round($window_x1 * $dbu)}] [expr {[$core yMin] + $depth}]]
set span "core x [core_um [lindex $window 0] [$core xMin]] to [core_um [lindex $window 2] [$core xMin]] um"
set intruders {}
set outside {}
set inside 0
foreach bterm [$block getBTerms] {
    lassign [pin_side $bterm] side layer along area
    set in_window [expr {$side eq "south" && [overlaps $area $window]}]
    set demod [string match demod_* [$bterm getName]]
    if {$in_window && !($revision eq "b" && $demod)} {
        lappend intruders [$bterm getName]
    } elseif {$revision eq "b" && $demod && !$in_window} {
        lappend outside [$bterm getName]
    } elseif {$in_window} {
        incr inside
    }
}
set intruders [lsort -dictionary $intruders]
set outside [lsort -dictionary $outside]
if {[llength $intruders]} {
    fail "[llength $intruders] ports reach into revision B's window on the south edge ($span): [join [lrange $intruders 0 5] {, }]"
}
if {[llength $outside]} {
    fail "[llength $outside] demodulator ports lie outside revision B's window ($span): [join [lrange $outside 0 5] {, }]"
}
set found [blockers $window]
foreach name $found {
    fail "$name stands in revision B's window ($span)"
}
if {![llength $found] && ![reaches_rows $window]} {
    fail "revision B's window ($span) meets no standard-cell row"
} elseif {![llength $found] && ![llength $intruders] && ![llength $outside]} {
    if {$revision eq "b"} {
        pass "revision B's window ($span) holds the $inside demodulator pins and no other pin, macro or halo"
    } else {
        pass "revision B's window ($span) holds no pin, macro or halo"
    }
}

# scan chains, traced back from scan_out
proc ::clock_source {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set next "NULL"
        foreach input {CLK A} {
            if {[$driver findITerm $input] ne "NULL"} {
                set next [[$driver findITerm $input] getNet]
                break
            }
        }
        set net $next
    }
    return none
}
# Timing repair puts long runs of buffers, and at times inverters, into a link, so each link is followed back through
# them to its one driver, counting the inversions.
proc ::scan_source {net} {
    set cells 0
    set inverted 0
    while {$cells < 1000} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName] $cells $inverted]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return [list undriven "net [$net getName] has no driver" $cells $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list flop $inst $cells $inverted]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
            return [list cell "[$inst getName] ($master) drives the link" $cells $inverted]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        incr cells
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list undriven "input A of [$inst getName] is unconnected" $cells $inverted]
        }
    }
    return [list cell "the link runs through over 1000 buffers" $cells $inverted]
}

set scan_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_count
    }
}
set chained {}
set core_lengths {}
set broken 0
for {set chain 0} {$chain < 12} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_out\[$chain\] is missing or unconnected"
        incr broken
        continue
    }
    set net [$port getNet]
    set flops {}
    set repair 0
    set inverted 0
    set clocks {}
    while 1 {
        lassign [scan_source $net] kind source cells flipped
        incr repair $cells
        set inverted [expr {$inverted ^ $flipped}]
        if {$kind ne "flop"} break
        if {[dict exists $chained $source]} {
            fail "chain $chain runs into [$source getName] a second time"
            set kind loop
            break
        }
        dict set chained $source $chain
        lappend flops $source
        dict set clocks [clock_source [$source findITerm CLK]] 1
        set net [[$source findITerm SCD] getNet]
        if {$net eq "NULL"} {
            set kind open
            set source "the scan input of [$source getName] is unconnected"
            break
        }
    }
    set length [llength $flops]
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
        if {$kind eq "port"} {
            fail "chain $chain reaches port $source, not scan_in\[$chain\]"
        } elseif {$kind ne "loop"} {
            fail "chain $chain is broken $length flip-flops back from scan_out\[$chain\], where $source"
        }
        incr broken
    }
    set want [expr {$chain == 11 ? "ring_clk" : "core_clk"}]
    if {$length && [dict keys $clocks] ne [list $want]} {
        fail "chain $chain holds flip-flops of [join [dict keys $clocks] {, }], not $want alone"
    }
    if {$length > 1050} {
        fail "chain $chain holds $length flip-flops, more than about 1,000"
    }
    if {$length} {
        set last [lindex $flops 0]
        set loads {}
        foreach pin [[[$last findITerm Q] getNet] getITerms] {
            if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[[$pin getInst] getMaster] getName]]} continue
            if {[$pin getInst] ne $last} {
                lappend loads [[$pin getMTerm] getName]
            }
        }
        if {$loads eq {D}} {
            fail "chain $chain ends on [$last getName], a first stage that feeds one flip-flop alone"
        }
    }
    if {$chain < 11} {
        lappend core_lengths $length
    }
    puts "chain $chain: $length flip-flops, $repair repair cells in its links, [expr {$inverted ? {inverting} : {not inverting}}]"
}
if {[dict size $chained] != $scan_count} {
    fail "the chains hold [dict size $chained] of $scan_count scan flip-flops"
}
if {[llength $core_lengths] == 11 && !$broken} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > max(20, 0.05 * $longest)} {
        fail "core chains are unbalanced ($shortest to $longest flip-flops)"
    } else {
        pass "11 core chains of $shortest to $longest flip-flops and a ring chain"
    }
}

# routing layers in the settings and the layout
set before [llength $failures]
set config [read [open flow/config.mk]]
foreach {variable want} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![regexp -line "^export $variable *= *(\\S+)" $config -> value] || $value ne $want} {
        fail "$variable is not $want in the flow settings"
    }
}
set grid_script [read [open flow/pdn.tcl]]
if {[string match *TopMetal2* [regsub -all -line {#.*$} $grid_script {}]]} {
    fail "the power grid script draws on TopMetal2"
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                fail "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [[$decoder getLayer] getName]
            if {$layer in {TopMetal1 TopMetal2}} {
                fail "signal net [$net getName] is routed on $layer"
                break
            }
        }
    }
}
if {[llength $failures] == $before} {
    pass "routing layers"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
