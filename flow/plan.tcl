set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set site_width 0.48
set row_height 3.78

set capture_master RM_IHPSG13_2P_512x32_c2_bm_bist
set repetition_master RM_IHPSG13_1P_512x64_c2_bm_bist
set capture_width [expr {[[[ord::get_db] findMaster $capture_master] getWidth] / $dbu}]
set capture_height [expr {[[[ord::get_db] findMaster $capture_master] getHeight] / $dbu}]
set repetition_width [expr {[[[ord::get_db] findMaster $repetition_master] getWidth] / $dbu}]
set repetition_height [expr {[[[ord::get_db] findMaster $repetition_master] getHeight] / $dbu}]

# gaps and halos
set capture_gap 40.0
set pair_gap 2.0
set halo 10.0
set pin_side_halo 5.0

# capture strips on the north and south edges, antenna 1 east of antenna 0
set capture_x(0) $core_x0
set capture_x(1) [expr {$core_x0 + ceil(($capture_width + $capture_gap) / $site_width) * $site_width}]
set north_strip_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $capture_height) / $row_height) * $row_height}]
set south_strip_y $core_y0
set strip_east [expr {$capture_x(1) + $capture_width}]

# repetition buffers stacked at mid-height on the east edge, R1 below R0
# The pair stands back from the core edge, because pt_out must drop from Metal5 to its Metal3 pins before the ring's
# upright Metal5 segments, and the macros block Metal1 to Metal4 up to their edge.
set east_channel 24.0
set repetition_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $repetition_width - $east_channel) / $site_width) * $site_width}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set pair_bottom [expr {$core_y0 + round(($middle_y - $pair_gap / 2.0 - $repetition_height - $core_y0) / $row_height) * $row_height}]
set pair_top [expr {$pair_bottom + 2 * $repetition_height + $pair_gap}]

# the north and south edges are free of macros east of this point
set free_x [expr {$strip_east + $halo + 10.0}]
