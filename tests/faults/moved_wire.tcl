# deliberate test fault: one net's wire moves a track to the east with its pins unchanged, which the wire comparison
# must reject
read_db $::env(NBFE_FAULT_IN)
set net [[ord::get_db_block] findNet $::env(NBFE_FAULT_NET)]
set wire [$net getWire]

set steps {}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        lappend steps [list point [expr {$x + 480}] $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend steps [list via [$decoder getTechVia]]
    } elseif {$op != $odb::dbWireDecoder_ITERM} {
        error "[$net getName] has wire opcode $op, pick a net of plain segments and vias"
    }
}

set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach step $steps {
    switch [lindex $step 0] {
        path {$encoder newPath [lindex $step 1] [lindex $step 2]}
        point {$encoder addPoint [lindex $step 1] [lindex $step 2]}
        via {$encoder addTechVia [lindex $step 1]}
    }
}
$encoder end
write_db $::env(NBFE_FAULT_OUT)
