proc ::fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc ::read_text {file} {
    if {![file readable $file] || [catch {open $file} channel]} {
        fail "cannot read $file"
    }
    set text [read $channel]
    close $channel
    return $text
}

foreach variable {NBFE_CAP_ODB NBFE_CAP_SPEF} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set label [expr {[info exists ::env(NBFE_CAP_LABEL)] ? $::env(NBFE_CAP_LABEL) : "layout"}]
set odb_file $::env(NBFE_CAP_ODB)
set spef_file $::env(NBFE_CAP_SPEF)
set path_count [expr {[info exists ::env(NBFE_CAP_PATHS)] ? $::env(NBFE_CAP_PATHS) : 100}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set project [file normalize [file dirname [info script]]/..]

# The critical paths are taken in the functional mode with scan held off, as in operation. The flow's own constraints
# leave scan_en free, and its enable tree then holds the worst setup endpoints.
set sdc_file [expr {[info exists ::env(NBFE_CAP_SDC)] ? $::env(NBFE_CAP_SDC) : "$project/constraints/nbfe_func.sdc"}]
set ::env(NBFE_SCAN_FREE) 0
set ::clock_tree_built 1

# per-um capacitance of the estimate
# Metal2 to Metal5 come from the repair table after global routing, every other layer from the platform's setRC.tcl.
set wire_capacitance {}
set text [read_text $platform/setRC.tcl]
foreach {- layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)} $text] {
    dict set wire_capacitance $layer $value
}
set text [read_text $project/flow/global_route.tcl]
if {![regexp {set ::wire_layers \{([^\}]*)\}} $text - table] || [llength $table] % 3 != 0 || [llength $table] == 0} {
    fail "no wire layer table in flow/global_route.tcl"
}
foreach {layer resistance capacitance} $table {
    if {[dict exists $wire_capacitance $layer] && [dict get $wire_capacitance $layer] != $capacitance} {
        puts "note: $layer capacitance $capacitance in global_route.tcl differs from setRC.tcl [dict get $wire_capacitance $layer]"
    }
    dict set wire_capacitance $layer $capacitance
}
if {![dict exists $wire_capacitance Metal1]} {
    fail "no Metal1 capacitance in the platform's setRC.tcl"
}

# trial scale, the flow's setup scale on the table's layers unless NBFE_CAP_TRIAL gives one per layer
if {[info exists ::env(NBFE_CAP_TRIAL)]} {
    set trial $::env(NBFE_CAP_TRIAL)
    set trial_source NBFE_CAP_TRIAL
} elseif {[regexp {set ::setup_capacitance_scale\s+(\S+)} $text - flow_scale]} {
    set trial {}
    foreach {layer resistance capacitance} $table {
        dict set trial $layer $flow_scale
    }
    set trial_source "setup scale in flow/global_route.tcl"
} else {
    fail "no setup capacitance scale in flow/global_route.tcl"
}
if {[llength $trial] % 2 != 0} {
    fail "trial scale '$trial' is not a list of layers and scales"
}
dict for {layer scale} $trial {
    if {![dict exists $wire_capacitance $layer] || ![string is double -strict $scale]} {
        fail "trial scale $layer '$scale' names no known layer or is not a number"
    }
}

# slow libraries for the critical paths
if {$path_count > 0} {
    set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
        lappend libraries $sram/${macro}_slow_1p08V_125C.lib
    }
    foreach file [concat $libraries [list $sdc_file]] {
        if {![file readable $file]} {
            fail "$file is missing, set NBFE_CAP_PATHS=0 to leave out the critical paths"
        }
    }
    foreach library $libraries {
        read_liberty $library
    }
}

# routed lengths
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}

set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set branches [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set supply_nets 0
set unrouted_nets 0
set via_only_nets 0
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supply_nets
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted_nets
        continue
    }
    set name [string map {\\ {}} [$net getName]]
    array unset layer_length
    $decoder begin $wire
    set previous {}
    set layer {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_starts} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                set layer_length($layer) [expr {[info exists layer_length($layer)] ? $layer_length($layer) + $step : $step}]
            }
            set previous $point
        } elseif {$op in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in $branches} {
            # a branch starts from a point of an earlier path, which this walk does not keep
            fail "net [$net getName] has a branch opcode $op, which is not measured"
        }
    }
    set lengths {}
    set estimate 0.0
    set trial_estimate 0.0
    foreach layer [array names layer_length] {
        if {![dict exists $wire_capacitance $layer]} {
            fail "net [$net getName] is routed on $layer, which has no capacitance per um"
        }
        set microns [expr {double($layer_length($layer)) / $dbu}]
        dict set lengths $layer $microns
        set estimate [expr {$estimate + $microns * [dict get $wire_capacitance $layer]}]
        set scale [expr {[dict exists $trial $layer] ? [dict get $trial $layer] : 1.0}]
        set trial_estimate [expr {$trial_estimate + $scale * $microns * [dict get $wire_capacitance $layer]}]
    }
    if {$estimate <= 0.0} {
        incr via_only_nets
        continue
    }
    dict set routed $name [list [$net getName] $lengths $estimate $trial_estimate]
}
puts "database: [dict size $routed] routed signal nets, $unrouted_nets without wire, $via_only_nets with vias only, $supply_nets supply nets"

# extracted totals
if {![file readable $spef_file] || [catch {open $spef_file} spef]} {
    fail "cannot read $spef_file"
}
set unit {}
set pin_capacitance {}
set section header
set current {}
set line_number 0
set names [dict create]
set extracted [dict create]
set units {PF 1.0 FF 1e-3}
while {[gets $spef line] >= 0} {
    incr line_number
    switch -glob -- $line {
        "\*D_NET *" {
            if {$current ne ""} {
                fail "$spef_file line $line_number: net $current has no *END"
            }
            if {$unit eq ""} {
                fail "$spef_file line $line_number: net before *C_UNIT"
            }
            lassign $line - key total
            set current [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            if {![string is double -strict $total]} {
                fail "$spef_file line $line_number: no total capacitance"
            }
            set total [expr {$total * $unit}]
            set sum 0.0
            set section net
        }
        "\*CAP" {
            set section cap
        }
        "\*CONN" - "\*RES" {
            set section net
        }
        "\*END" {
            if {abs($sum - $total) > 1e-3 * $total + 1e-6} {
                fail "$spef_file line $line_number: capacitances of $current add up to $sum pF, not its total $total pF"
            }
            dict set extracted $current $total
            set current {}
            set section between
        }
        "\*NAME_MAP" {
            set section names
        }
        "\*PORTS" - "\*POWER_NETS" - "\*GROUND_NETS" {
            set section between
        }
        "\*C_UNIT *" {
            set factor [lindex $line 1]
            set scale [string toupper [lindex $line 2]]
            if {![dict exists $units $scale]} {
                fail "$spef_file: capacitance unit $scale is not handled"
            }
            set unit [expr {$factor * [dict get $units $scale]}]
        }
        "\*DESIGN_FLOW *" {
            regexp {"PIN_CAP\s+(\w+)"} $line - pin_capacitance
        }
        "\*R_NET *" - "\*D_PNET *" - "\*R_PNET *" {
            fail "$spef_file line $line_number: [lindex $line 0] is not handled"
        }
        default {
            if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)$} $line - key name]} {
                dict set names $key [string map {\\ {}} $name]
            } elseif {$section eq "cap"} {
                set value [lindex $line end]
                if {[llength $line] ni {3 4} || ![string is double -strict $value]} {
                    fail "$spef_file line $line_number: unparsed capacitance line"
                }
                set sum [expr {$sum + $value * $unit}]
            }
        }
    }
}
close $spef
if {$unit eq ""} {
    fail "$spef_file has no *C_UNIT"
}
if {$current ne ""} {
    fail "$spef_file ends inside net $current"
}

# OpenRCX writes PIN_CAP NONE, and its net totals are then the sum of ground and coupling capacitance of the wires.
# A file with pin capacitance in its totals would need the library pin loads taken off, which is not done here.
if {$pin_capacitance ne "NONE"} {
    fail "$spef_file has PIN_CAP '$pin_capacitance', only totals without pin capacitance are handled"
}
puts "spef: [dict size $extracted] nets, unit $unit pF"

# nets
set missing {}
set nets {}
dict for {name record} $routed {
    if {![dict exists $extracted $name]} {
        lappend missing [lindex $record 0]
        continue
    }
    lassign $record db_name lengths estimate trial_estimate
    set total 0.0
    foreach layer [dict keys $lengths] {
        set total [expr {$total + [dict get $lengths $layer]}]
    }
    lappend nets [list $db_name $total $estimate [dict get $extracted $name] $lengths $trial_estimate]
}
set tolerance [expr {max(5, int(0.001 * [dict size $routed]))}]
if {[llength $missing] > $tolerance} {
    fail "[llength $missing] routed nets are missing from the SPEF, more than $tolerance (first: [lrange $missing 0 4])"
}
if {[llength $nets] == 0} {
    fail "no nets were measured"
}
set unmatched [expr {[dict size $extracted] - [llength $nets]}]

# critical setup paths
set critical {}
if {$path_count > 0} {
    cd $project
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $spef_file
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
    foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
        foreach point [get_property $path_end points] {
            if {$point eq "NULL"} {
                continue
            }
            set pin [get_property $point pin]
            foreach net [get_nets -quiet -of_objects $pin] {
                if {$net eq "NULL"} {
                    continue
                }
                dict set critical [string map {\\ {}} [get_full_name $net]] 1
            }
        }
    }
    if {[dict size $critical] == 0} {
        fail "no nets were found on the $path_count worst setup paths"
    }
}

# groups
proc ::add {group net} {
    lassign $net - length estimate extracted - trial
    dict incr ::groups($group) count
    foreach {key value} [list length $length estimate $estimate extracted $extracted trial $trial \
        weighted [expr {$length * $extracted / $estimate}]] {
        dict set ::groups($group) $key [expr {[dict exists $::groups($group) $key] ? [dict get $::groups($group) $key] + $value : $value}]
    }
}
set order {all}
foreach layer $layers {
    lappend order "dominant $layer"
}
lappend order "mixed" "< 100 um" "100-500 um" "500-1000 um" "> 1000 um" "200 longest" "critical"
array set groups {}
set nets [lsort -real -decreasing -index 1 $nets]
set rank 0
set rows {}
set layer_totals {}
foreach net $nets {
    lassign $net name length estimate extracted lengths
    add all $net
    set dominant mixed
    dict for {layer microns} $lengths {
        if {$microns > 0.7 * $length} {
            set dominant "dominant $layer"
        }
    }
    add $dominant $net
    dict for {layer microns} $lengths {
        dict set layer_totals $layer [expr {[dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] + $microns : $microns}]
    }
    if {$length < 100} {
        add "< 100 um" $net
    } elseif {$length < 500} {
        add "100-500 um" $net
    } elseif {$length < 1000} {
        add "500-1000 um" $net
    } else {
        add "> 1000 um" $net
    }
    if {[incr rank] <= 200} {
        add "200 longest" $net
    }
    if {[dict exists $critical [string map {\\ {}} $name]]} {
        add critical $net
    }
    if {$length >= 500} {
        set row {}
        foreach layer $layers {
            lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] * [dict get $wire_capacitance $layer] : 0.0}]
        }
        lappend rows [list $row $extracted]
    }
}

# per-layer scale on nets of 500 um and longer
# The fit takes extracted = sum over layers of scale x estimate by least squares. Layers with less than 1% of the
# estimate (Metal1 with its token capacitance) are left out, because they would make the fit singular.
set shares {}
foreach layer $layers {
    lappend shares 0.0
}
set fit_total 0.0
foreach row $rows {
    set index 0
    foreach value [lindex $row 0] {
        lset shares $index [expr {[lindex $shares $index] + $value}]
        set fit_total [expr {$fit_total + $value}]
        incr index
    }
}
set fit_layers {}
for {set index 0} {$index < [llength $layers]} {incr index} {
    if {[lindex $shares $index] > 0.01 * $fit_total} {
        lappend fit_layers $index
    }
}
set size [llength $fit_layers]
set matrix {}
for {set i 0} {$i < $size} {incr i} {
    set line {}
    for {set j 0} {$j <= $size} {incr j} {
        lappend line 0.0
    }
    lappend matrix $line
}
foreach row $rows {
    lassign $row values extracted
    for {set i 0} {$i < $size} {incr i} {
        set a [lindex $values [lindex $fit_layers $i]]
        for {set j 0} {$j < $size} {incr j} {
            lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $values [lindex $fit_layers $j]]}]
        }
        lset matrix $i $size [expr {[lindex $matrix $i $size] + $a * $extracted}]
    }
}
set fit {}
set singular [expr {$size == 0}]
for {set i 0} {$i < $size && !$singular} {incr i} {
    set pivot $i
    for {set k $i} {$k < $size} {incr k} {
        if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
            set pivot $k
        }
    }
    if {abs([lindex $matrix $pivot $i]) < 1e-18} {
        set singular 1
        break
    }
    set swap [lindex $matrix $i]
    lset matrix $i [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set k 0} {$k < $size} {incr k} {
        if {$k == $i} {
            continue
        }
        set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
        for {set j $i} {$j <= $size} {incr j} {
            lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
        }
    }
}
if {!$singular} {
    for {set i 0} {$i < $size} {incr i} {
        lappend fit [lindex $layers [lindex $fit_layers $i]] [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
    }
}

# report
puts ""
puts "capacitance ratio, $label"
puts "database  $odb_file"
puts "spef      $spef_file (PIN_CAP $pin_capacitance)"
puts "nets      [llength $nets] measured, [llength $missing] missing from the SPEF (tolerance $tolerance),\
    $unmatched SPEF nets not measured"
if {$path_count > 0} {
    puts "paths     $path_count worst setup endpoints of [file tail $sdc_file], worst slack [format %.3f $worst] ns,\
        [dict size $critical] nets"
}
puts "trial     $trial ($trial_source)"
puts ""
puts [format "%-18s %7s %11s %10s %10s %8s %8s %9s" group nets "length um" "est pF" "ext pF" ext/est "by len" ext/trial]
foreach group $order {
    if {![info exists groups($group)]} {
        continue
    }
    set g $groups($group)
    puts [format "%-18s %7d %11.0f %10.3f %10.3f %8.3f %8.3f %9.3f" $group [dict get $g count] [dict get $g length] \
        [dict get $g estimate] [dict get $g extracted] [expr {[dict get $g extracted] / [dict get $g estimate]}] \
        [expr {[dict get $g weighted] / [dict get $g length]}] [expr {[dict get $g extracted] / [dict get $g trial]}]]
}
puts ""
puts [format "%-18s %11s %12s" layer "length um" "est pF/um"]
foreach layer $layers {
    if {[dict exists $layer_totals $layer]} {
        puts [format "%-18s %11.0f %12.4e" $layer [dict get $layer_totals $layer] [dict get $wire_capacitance $layer]]
    }
}
puts ""
if {$singular} {
    puts "per-layer fit, nets of 500 um and longer: not solvable ([llength $rows] nets)"
} else {
    set line "per-layer fit, [llength $rows] nets of 500 um and longer:"
    foreach {layer scale} $fit {
        append line [format " %s %.3f" $layer $scale]
    }
    puts $line
}
exit 0
