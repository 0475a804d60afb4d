set block [ord::get_db_block]
set band_height 60.0
set core_chains 11
set ring_chain 11

proc ::output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

proc ::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# drivers left without loads once a tied scan output is rewired
proc ::remove_dead_driver {net} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# scan flip-flops by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}
set domain [dict create]
foreach clock {core_clk ring_clk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {[dict exists $scan_flops $name]} {
            dict set domain $name $clock
        }
    }
}
foreach name [dict keys $scan_flops] {
    if {![dict exists $domain $name]} {
        utl::error FLW 910 "scan flip-flop $name is clocked by neither core_clk nor ring_clk"
    }
}

# a flip-flop whose output feeds only the D pin of one flip-flop of its own domain (a synchronizer's first stage or any
# shift stage) is followed by that flip-flop in the chain, so its output gains no other load and never ends a chain
set next [dict create]
set previous [dict create]
dict for {name inst} $scan_flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [$net getITerms]
    if {[llength $loads] != 2} continue
    foreach pin $loads {
        set load [$pin getInst]
        if {$load eq $inst} continue
        set load_name [$load getName]
        if {[[$pin getMTerm] getName] eq "D" && [dict exists $scan_flops $load_name]
            && [dict get $domain $load_name] eq [dict get $domain $name] && ![dict exists $previous $load_name]} {
            dict set next $name $load_name
            dict set previous $load_name $name
        }
    }
}

# runs of linked flip-flops, cut open where the links close a loop
set units [dict create core_clk {} ring_clk {}]
set visited [dict create]
foreach pass {heads loops} {
    foreach name [dict keys $scan_flops] {
        if {[dict exists $visited $name]} continue
        if {$pass eq "heads" && [dict exists $previous $name]} continue
        set unit {}
        set member $name
        while {$member ne "" && ![dict exists $visited $member]} {
            dict set visited $member 1
            lappend unit $member
            set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
        }
        dict lappend units [dict get $domain $name] $unit
    }
}

# units in serpentine order across bands of the core, south to north
proc ::serpentine {units flops band} {
    set keyed {}
    foreach unit $units {
        lassign [center [dict get $flops [lindex $unit 0]]] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend ordered $entry
    }
    return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}
set dbu [$block getDbUnitsPerMicron]
set band [expr {int($band_height * $dbu)}]

# core units cut into balanced chains 0 to 10, ring units into chain 11
set chains [dict create]
set ordered [serpentine [dict get $units core_clk] $scan_flops $band]
set total [llength [dict keys [dict filter $domain value core_clk]]]
set target [expr {double($total) / $core_chains}]
set count 0
foreach unit $ordered {
    set chain [expr {min($core_chains - 1, int(($count + [llength $unit] / 2.0) / $target))}]
    dict lappend chains $chain {*}$unit
    incr count [llength $unit]
}
foreach unit [serpentine [dict get $units ring_clk] $scan_flops $band] {
    dict lappend chains $ring_chain {*}$unit
}

# stitching
set enable [[$block findBTerm scan_en] getNet]
set report_dir [file dirname $::env(REPORTS_DIR)]
file mkdir $report_dir
set out [open $report_dir/scan_chains.txt w]
puts $out [format "%-6s %-9s %8s" chain clock flops]
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $members {
        set inst [dict get $scan_flops $name]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $source
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
    puts $out [format "%-6d %-9s %8d" $chain [dict get $domain [lindex $members 0]] [llength $members]]
}
close $out
utl::info FLW 911 "stitched [dict size $scan_flops] scan flip-flops into [dict size $chains] chains"

# The port buffering ran before stitching and skips test_mode under case analysis, so the scan ports and test_mode get
# their buffers here, beside the pin. A scan output's net also feeds the last flip-flop's own logic.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "test_mode"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set buffer [odb::dbInst_create $block $buffer_master "test_port_$buffered"]
    set buffered_net [odb::dbNet_create $block "test_port_${buffered}_net"]
    if {[$port getIoType] eq "OUTPUT"} {
        $port disconnect
        $port connect $buffered_net
        [$buffer findITerm A] connect $net
    } else {
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $buffered_net
        }
        [$buffer findITerm A] connect $net
    }
    [$buffer findITerm X] connect $buffered_net
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 912 "buffered $buffered scan and test ports"
