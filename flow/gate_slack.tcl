# setup slack at the enables of the clock gates, worst first
proc ::report_gate_slack {out} {
    set slacks {}
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set pin [get_pins [get_full_name $gate]/GATE]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            error "no setup slack at [get_full_name $pin]"
        }
        lappend slacks [list $slack [get_full_name $gate]]
    }
    if {[llength $slacks] == 0} {
        error "no clock gates found"
    }
    set slacks [lsort -real -index 0 $slacks]
    puts $out [format "gate enables               %10d, worst setup slack %.3f ns" [llength $slacks] [lindex $slacks 0 0]]
    foreach entry [lrange $slacks 0 9] {
        puts $out [format "  %8.3f ns  %s" {*}$entry]
    }
}
