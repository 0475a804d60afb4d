source $::env(FLOW_DIR)/plan.tcl

proc ::is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc ::driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# registers on one macro pin, with read data taken straight in and address, data and controls through at most one gate
proc ::pin_registers {pin} {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        return {}
    }
    set found {}
    if {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[is_register [$load getInst]]} {
                lappend found [$load getInst]
            }
        }
        return $found
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_register $driver]} {
        return $driver
    }
    foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [driver_of [$input getNet]]
        if {$source ne "" && [is_register $source]} {
            lappend found $source
        }
    }
    return $found
}

# a register moved next to a point, for detailed placement to legalize
proc ::guide {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc ::pin_center {pin} {
    set box [$pin getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::unit_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# interface rows, each register at its macro pin just outside the pin edge
set row_offset [expr {$pin_side_halo + 2 * $row_height}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outward [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    set guided [dict create]
    foreach pin [$macro getITerms] {
        foreach register [pin_registers $pin] {
            if {[dict exists $guided $register]} continue
            lassign [pin_center $pin] x y
            guide $register $x [expr {$y + $outward * $row_offset}]
            dict set guided $register 1
        }
    }
    utl::info FLW 920 "[$macro getName]: [dict size $guided] interface registers at its pin edge"
}

# cells from a port through its buffers to the first register, nearest the port first
proc ::port_path {port} {
    set path {}
    set net [$port getNet]
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set next ""
        foreach pin [$net getITerms] {
            if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                set next [$pin getInst]
                break
            }
        }
        if {$next eq ""} break
        lappend path $next
        if {[is_register $next] || [$next findITerm A] eq "NULL" || [$next findITerm X] eq "NULL"} break
        set net [[$next findITerm [expr {$output ? "A" : "X"}]] getNet]
    }
    return $path
}

# each pass-through bit runs straight along its own row of the band, stage 1 and the input buffer at the west edge beside
# pt_in, stage 2 and the output buffer at the east edge beside pt_out
set column 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match pt_in* $name] && ![string match pt_out* $name]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set step 0
    foreach inst [port_path $port] {
        set offset [expr {4.0 + 14.0 * $step + 6.0 * ($column % 3)}]
        if {[string match pt_in* $name]} {
            guide $inst [expr {$core_x0 + $offset}] $y
        } else {
            guide $inst [expr {$core_x1 - $offset}] $y
        }
        incr step
    }
    incr column
}
