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
set halo 10.0
set pin_side_halo 5.0

# capture strips on the north and south edges, antenna 1 east of antenna 0
set capture_x(0) $core_x0
set capture_x(1) [expr {$core_x0 + ceil(($capture_width + $capture_gap) / $site_width) * $site_width}]
set north_strip_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $capture_height) / $row_height) * $row_height}]
set south_strip_y $core_y0
set strip_east [expr {$capture_x(1) + $capture_width}]

# repetition buffers stacked in the north-east corner with pins down, R0 against the north and east core edges and R1
# below it, leaving a channel for accumulator slice 0 between them
set slice_channel 110.0
set repetition_x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $repetition_width) / $site_width) * $site_width}]
set r0_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $repetition_height) / $row_height) * $row_height}]
set r1_y [expr {$core_y0 + round(($r0_y - $slice_channel - $repetition_height - $core_y0) / $row_height) * $row_height}]

# pass-through band from the west to the east edge, about 60 um below mid-height so that both halves hold the same area
set band_y [expr {$core_y0 + round((($core_y1 - $core_y0) / 2.0 - 60.0) / 0.42) * 0.42}]
set band_half 120.0

# the north and south edges are free of macros east of this point
set free_x [expr {$strip_east + $halo + 10.0}]

# revision B's demodulator pins on the south edge
set window_x0 [expr {$core_x0 + 2100.0}]
set window_x1 [expr {$core_x0 + 2500.0}]
