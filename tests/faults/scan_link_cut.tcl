# deliberate test fault: the scan input of one flip-flop in the middle of the design is disconnected, which breaks its
# chain and which the floorplan check must reject
read_db $::env(NBFE_FAULT_IN)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend flops [$inst getName]
    }
}
if {![llength $flops]} {
    utl::error FLW 993 "no connected scan flip-flop found"
}
set victim [$block findInst [lindex [lsort -dictionary $flops] [expr {[llength $flops] / 2}]]]
set pin [$victim findITerm SCD]
puts "disconnected SCD of [$victim getName] from [[$pin getNet] getName]"
$pin disconnect
write_db $::env(NBFE_FAULT_OUT)
