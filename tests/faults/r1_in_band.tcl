# deliberate test fault: R1 and its halo move down into the pass-through band, which the floorplan check must reject
read_db $::env(NBFE_FAULT_IN)
set ::env(FLOW_DIR) [file normalize flow]
source flow/plan.tcl

# R1 is the lower repetition buffer
set lower ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $repetition_master} continue
    if {$lower eq "" || [[$inst getBBox] yMin] < [[$lower getBBox] yMin]} {
        set lower $inst
    }
}
if {$lower eq ""} {
    utl::error FLW 990 "no repetition buffer found"
}

# centre of the pt_in and pt_out pins
set low {}
set high {}
foreach port [$block getBTerms] {
    if {![string match pt_in* [$port getName]] && ![string match pt_out* [$port getName]]} continue
    set box [$port getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
}
set centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]

# whole rows down, so that the macro stays on the grid
set box [$lower getBBox]
set row [expr {round($row_height * $dbu)}]
set shift [expr {round(($centre - ([$box yMin] + [$box yMax]) / 2.0) / $row) * $row}]
if {$shift == 0} {
    utl::error FLW 991 "R1 already sits on the band"
}

foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]
        || [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    odb::dbBlockage_create $block [$area xMin] [expr {[$area yMin] + $shift}] [$area xMax] [expr {[$area yMax] + $shift}]
    odb::dbBlockage_destroy $blockage
}
$lower setPlacementStatus PLACED
$lower setLocation [lindex [$lower getLocation] 0] [expr {[lindex [$lower getLocation] 1] + $shift}]
$lower setPlacementStatus FIRM
puts [format "moved [$lower getName] by %.2f um to core y %.2f" [expr {$shift / $dbu}] [expr {([[$lower getBBox] yMin] - [$core yMin]) / $dbu}]]
write_db $::env(NBFE_FAULT_OUT)
