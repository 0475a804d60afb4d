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

# macro placement, grid, orientation and the R0/R1 gap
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
        set want [expr {$index == 0 ? "MX" : "R0"}]
        set edge_ok [expr {$x1 > $core_x1 - $east_channel - $site_width && ($index == 0 ? $y0 >= $middle_y - 2.0 : $y1 <= $middle_y + 2.0)}]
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
if {[dict exists $macros R0] && [dict exists $macros R1]} {
    set upper [[dict get $macros R0] getBBox]
    set lower [[dict get $macros R1] getBBox]
    set gap [expr {([$upper yMin] - [$lower yMax]) / $dbu}]
    if {abs($gap - $pair_gap) > 0.01} {
        fail [format "R0 and R1 are %.3f um apart, not %.1f" $gap $pair_gap]
    } else {
        pass "R0 and R1 2 um apart"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$lower xMin] && [$box xMax] >= [$lower xMax]
            && [$box yMin] <= [$lower yMax] && [$box yMax] >= [$upper yMin]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no placement blockage covers the gap between R0 and R1"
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
            if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
        }
    }
    return {none none 0}
}
set sides {
    dfe_* west pt_in* west pt_out* east demod_* east
    grant_* north sf_strobe north ring_* north core_clk north core_rst_n north
    test_mode south scan_* south
}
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

# scan chains, traced from each scan_in port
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
# the next scan input or scan output behind a link, through any repair buffers on it
proc ::scan_successor {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    return [list port [$port getName]]
                }
            }
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getName] eq "SCD"} {
                    return [list flop [$pin getInst]]
                }
                set inst [$pin getInst]
                if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

set scan_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_count
    }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set clocks {}
    set end {}
    while {$length <= 5000} {
        set end [scan_successor $net]
        if {[lindex $end 0] ne "flop"} break
        set step [lindex $end 1]
        incr length
        set last $step
        dict set clocks [clock_source [$step findITerm CLK]] 1
        set net [[$step findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    incr chained $length
    if {$end ne [list port "scan_out\[$chain\]"]} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    set want [expr {$chain == 11 ? "ring_clk" : "core_clk"}]
    if {[dict keys $clocks] ne [list $want]} {
        fail "chain $chain holds flip-flops of [join [dict keys $clocks] {, }], not $want alone"
    }
    if {$length > 1050} {
        fail "chain $chain holds $length flip-flops, more than about 1,000"
    }
    if {$last ne ""} {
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
    puts "chain $chain: $length flip-flops"
}
if {$chained != $scan_count} {
    fail "the chains hold $chained of $scan_count scan flip-flops"
}
if {[llength $core_lengths] == 11} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest - $shortest > max(20, 0.05 * $longest)} {
        fail "core chains are unbalanced ($shortest to $longest flip-flops)"
    } else {
        pass "11 core chains of $shortest to $longest flip-flops and a ring chain"
    }
}

# routing layers in the settings and the layout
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
pass "routing layers"

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
