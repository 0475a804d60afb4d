source $::env(FLOW_DIR)/plan.tcl

proc ::bus_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

# spreads pins evenly from one point of an edge to another, each on a track
proc ::spread_pins {names edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            north - south {
                set along [expr {round($along / 0.48) * 0.48}]
                set across [expr {$edge eq "north" ? $::die_y1 : 0.0}]
                place_pin -pin_name $name -layer Metal2 -location [list $along $across] \
                    -pin_size {0.20 1.00} -force_to_die_boundary
            }
            west - east {
                set along [expr {round($along / 0.42) * 0.42}]
                set across [expr {$edge eq "east" ? $::die_x1 : 0.0}]
                place_pin -pin_name $name -layer Metal3 -location [list $across $along] \
                    -pin_size {1.00 0.20} -force_to_die_boundary
            }
        }
        incr index
    }
}
set ::die_x1 $die_x1
set ::die_y1 $die_y1

# west edge, with the pass-through input centred on the band and the DFE stream just north of it
spread_pins [bus_ports {pt_in*}] west [expr {$band_y - $band_half}] [expr {$band_y + $band_half}]
spread_pins [bus_ports {dfe_tdata* dfe_tvalid}] west [expr {$band_y + $band_half + 30.0}] [expr {$band_y + $band_half + 160.0}]

# east edge, with the pass-through output centred on the band
spread_pins [bus_ports {pt_out*}] east [expr {$band_y - $band_half}] [expr {$band_y + $band_half}]

# revision A's demodulator stream low on the east edge, so that its registers in the south-east corner also reach the
# window that revision B moves it to
spread_pins [bus_ports {demod_tdata* demod_tlast demod_tvalid demod_tready}] east \
    [expr {$core_y0 + 60.0}] [expr {$core_y0 + 340.0}]

# north edge between C0a1 and R0, with the core clock nearest the centre, then reset, grants, strobe and the ring
spread_pins {core_clk core_rst_n} north $free_x [expr {$free_x + 9.6}]
spread_pins [concat [bus_ports {grant_data*}] grant_valid grant_ready sf_strobe] north \
    [expr {$free_x + 24.0}] [expr {$free_x + 164.0}]
spread_pins [concat ring_clk ring_rst_n [bus_ports {ring_in_data* ring_in_valid ring_out_data* ring_out_valid}]] north \
    [expr {$free_x + 190.0}] [expr {$free_x + 270.0}]

# test ports on the south edge east of the capture strips, clear of revision B's window
spread_pins [concat test_mode scan_en [bus_ports {scan_in*}] [bus_ports {scan_out*}]] south \
    $free_x [expr {$free_x + 130.0}]
