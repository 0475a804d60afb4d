# placed timing at the slow corner with derate and uncertainty, and the areas
source [file join [file dirname [info script]] slow_libraries.tcl]
read_db $::env(NBFE_PLACED_ODB)
set ::env(NBFE_SCAN_FREE) 0
read_sdc constraints/nbfe_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(NBFE_REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set out [open $report_dir/place_summary.txt w]
puts $out [format "placed cells               %10d" $cells]
puts $out [format "placed cell area           %12.1f um2" $cell_area]
puts $out [format "macro area                 %12.1f um2" $macro_area]
puts $out [format "core area                  %12.1f um2" $core_area]
puts $out [format "utilization                %12.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "setup WNS (slow, func)     %12.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS (slow, func)     %12.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "failing endpoints          %10d" [sta::endpoint_violation_count max]]
source [file join [file dirname [info script]] gate_slack.tcl]
report_gate_slack $out
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_worst_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $report_dir/place_worst_endpoints.txt

# layout for the picture
write_def $report_dir/place.def

# density of standard cells against the free area, in 100 um bins and in the zones of the floorplan
source [file join [file dirname [info script]] plan.tcl]
set bin 100.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]

proc ::overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# macros and hard blockages, which do not overlap each other once a macro inside its halo is left out
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside 0
    foreach outer $hard {
        lassign $outer x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set hard [lmap box $hard {lmap value $box {expr {$value / double($dbu)}}}]

proc ::free_area {x0 y0 x1 y1} {
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $::hard {
        set free [expr {$free - [overlap $x0 $y0 $x1 $y1 {*}$box]}]
    }
    return $free
}

# standard-cell area by bin, each cell counted in the bin of its centre
set cell_boxes {}
array set binned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend cell_boxes [list $x0 $y0 $x1 $y1]
    set key [expr {int((($x0 + $x1) / 2 - $core_x0) / $bin)}],[expr {int((($y0 + $y1) / 2 - $core_y0) / $bin)}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set binned($key) [expr {[info exists binned($key)] ? $binned($key) + $area : $area}]
}

proc ::cell_area {x0 y0 x1 y1} {
    set area 0.0
    foreach box $::cell_boxes {
        set area [expr {$area + [overlap $x0 $y0 $x1 $y1 {*}$box]}]
    }
    return $area
}

set out [open $report_dir/place_density.txt w]
puts $out "standard-cell density in $bin um bins, north at the top, in percent of the area free of macros and halos"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$core_x0 + $column * $bin}]
        set y0 [expr {$core_y0 + $row * $bin}]
        set x1 [expr {min($x0 + $bin, $core_x1)}]
        set y1 [expr {min($y0 + $bin, $core_y1)}]
        set free [free_area $x0 $y0 $x1 $y1]
        if {$free < 0.1 * ($x1 - $x0) * ($y1 - $y0)} {
            append line "   -"
        } else {
            set cells [expr {[info exists binned($column,$row)] ? $binned($column,$row) : 0.0}]
            append line [format " %3.0f" [expr {100.0 * $cells / $free}]]
        }
    }
    puts $out $line
}

set zones [list \
    core $core_x0 $core_y0 $core_x1 $core_y1 \
    "north of the band" $core_x0 [expr {$band_y + $band_half}] $core_x1 $core_y1 \
    "south of the band" $core_x0 $core_y0 $core_x1 [expr {$band_y - $band_half}] \
    "band" $core_x0 [expr {$band_y - $band_half}] $core_x1 [expr {$band_y + $band_half}] \
    "north pins, C0a1 to R0" [expr {$strip_east + $halo}] [expr {min($north_strip_y, $r0_y) - 150.0}] \
        [expr {$repetition_x - $halo}] $core_y1 \
    "slice 0 channel" $repetition_x [expr {$r1_y + $repetition_height + $halo}] $core_x1 [expr {$r0_y - $pin_side_halo}] \
    "under R1" $repetition_x [expr {$band_y + $band_half}] $core_x1 [expr {$r1_y - $pin_side_halo}]]
puts $out ""
puts $out [format "%-26s %12s %12s %8s %8s" zone "cells um2" "free um2" density "of mean"]
set mean 0.0
foreach {name x0 y0 x1 y1} $zones {
    set cells [cell_area $x0 $y0 $x1 $y1]
    set free [free_area $x0 $y0 $x1 $y1]
    set density [expr {$cells / $free}]
    if {$name eq "core"} {
        set mean $density
    }
    puts $out [format "%-26s %12.0f %12.0f %7.1f%% %8.2f" $name $cells $free [expr {100 * $density}] [expr {$density / $mean}]]
}
close $out
