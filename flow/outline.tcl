# Release 1.0's core was sized from the synthesized area at 48% starting utilization, 3:2 with the long side east-west.
# The chip's floorplan holds that footprint, so the core keeps release 1.0's size, and the starting utilization that
# the synthesized area gives in it is reported.
set core_width 2521.92
set core_height 1682.10
set margin_x 24.96
set margin_y 25.20

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the two capture strips, the channel east of them and the repetition buffers must fit across
set capture [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set repetition [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set min_width [expr {(2 * [$capture getWidth] + [$repetition getWidth]) / 1e3 + 40.0 + 24.5}]
if {$core_width < $min_width} {
    utl::error FLW 932 "core width $core_width um is below the $min_width um that the macros need"
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report_dir [file dirname $::env(REPORTS_DIR)]
file mkdir $report_dir
set out [open $report_dir/outline.txt w]
puts $out [format "cell area (buffers aside)  %12.1f um2" $cell_area]
puts $out [format "macro area                 %12.1f um2" $macro_area]
puts $out [format "core area                  %12.1f um2" [expr {$core_width * $core_height}]]
puts $out [format "core                       %8.2f x %8.2f um" $core_width $core_height]
puts $out [format "die                        %8.2f x %8.2f um" $die_width $die_height]
puts $out [format "starting utilization       %12.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $out
