# the tree builder delays the SRAM clocks with a chain of buffers to match the registers, but the macros should be
# clocked ahead of their interface registers, since address and data need about 1 ns of hold at the slow corner against
# 0.4 ns of clock to output, so each macro clock pin moves up past every buffer that drives nothing else
proc ::driver_of_net {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc ::load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set block [ord::get_db_block]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        if {![string match {[AB]_CLK} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while 1 {
            set driver [driver_of_net $net]
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
            set input [[$driver findITerm A] getNet]
            if {$input eq "NULL" || [load_count $input] != 1} break
            set net $input
        }
        if {$net eq [$pin getNet]} continue
        $pin disconnect
        $pin connect $net
        utl::info FLW 930 "[$macro getName]/[[$pin getMTerm] getName] clocked from [$net getName]"
    }
}

# buffers of the delay chains that now drive nothing
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [$output getNet]
        if {$net ne "NULL" && [load_count $net] > 0} continue
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
utl::info FLW 931 "removed $removed buffers left without loads"

# the edits above went around the estimator, which the buffer insertion below checks
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_fanout.tcl]
global_connect

# The early clocks that the constraints put on the gates' clock pins were for the ideal clocks of placement. Left in,
# they would make the clock ideal from each gate on, so they go before the constraints are read again.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    unset_clock_latency [get_pins [get_full_name $gate]/CLK]
    unset_clock_latency [get_pins [get_full_name $gate]/GCLK]
}

# port delays follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
