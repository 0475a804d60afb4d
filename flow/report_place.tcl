# placed timing at the slow corner with derate and uncertainty, and the areas
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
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
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_worst_paths.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end > $report_dir/place_worst_endpoints.txt

# layout for the picture
write_def $report_dir/place.def
