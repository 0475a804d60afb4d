# cell count and area by unit of the top level (cells that synthesis made in the top itself count as top)
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit top
    set path {}
    foreach part [split [lindex [split $name /] 0] .] {
        lappend path $part
        if {[string match u_* $part]} {
            set unit [join $path .]
            break
        }
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set buffer [string match sg13g2_buf_* [$master getName]]
    set macro [$master isBlock]
    dict update units $unit counts {
        if {![info exists counts]} {
            set counts {0 0 0 0.0}
        }
        lassign $counts cells buffers macros total
        incr cells [expr {!$buffer && !$macro}]
        incr buffers $buffer
        incr macros $macro
        set counts [list $cells $buffers $macros [expr {$total + $area}]]
    }
}

set report_dir [file dirname $::env(REPORTS_DIR)]
file mkdir $report_dir
set out [open $report_dir/synth_units.txt w]
puts $out [format "%-34s %8s %8s %6s %12s" unit cells buffers macros area_um2]
set sums {0 0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells buffers macros area
    puts $out [format "%-34s %8d %8d %6d %12.1f" [string map {\\ {}} $unit] $cells $buffers $macros $area]
    lassign $sums total_cells total_buffers total_macros total_area
    set sums [list [expr {$total_cells + $cells}] [expr {$total_buffers + $buffers}] \
        [expr {$total_macros + $macros}] [expr {$total_area + $area}]]
}
puts $out [format "%-34s %8d %8d %6d %12.1f" total {*}$sums]
close $out
