# The tree builder gives a small gated net one root buffer for all its leaf clusters, up to 32 of them, while the
# Liberty's fanout limit of eight holds on clock nets too. The loads of each clock driver over the limit are split
# into groups of at most eight neighbours, each behind a new sg13g2_buf_8 at the group's centre.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::clock_net_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc ::pin_position {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set inserted 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [clock_net_loads $net]
    set count [llength $loads]
    if {$count <= $fanout_limit} continue

    # strips by x, then runs of eight by y within each strip
    set entries {}
    foreach pin $loads {
        lappend entries [list {*}[pin_position $pin] $pin]
    }
    set groups [expr {int(ceil($count / double($fanout_limit)))}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {int(ceil($count / double($strips)))}]
    set entries [lsort -integer -index 0 $entries]
    set chunks {}
    for {set first 0} {$first < $count} {incr first $per_strip} {
        set strip [lsort -integer -index 1 [lrange $entries $first [expr {$first + $per_strip - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $fanout_limit} {
            lappend chunks [lrange $strip $start [expr {$start + $fanout_limit - 1}]]
        }
    }
    if {[llength $chunks] > $fanout_limit} {
        utl::error FLW 933 "[$net getName] has $count clock loads, more than two levels of $fanout_limit can take"
    }

    foreach chunk $chunks {
        set x 0
        set y 0
        set pins {}
        foreach entry $chunk {
            lassign $entry px py pin
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            lappend pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
        set x [expr {double($x) / [llength $chunk] / $dbu}]
        set y [expr {double($y) / [llength $chunk] / $dbu}]
        set name clksplit_$inserted
        set inserted_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set buffer [$block findInst [get_full_name $inserted_buffer]]
        if {$buffer eq "NULL"} {
            utl::error FLW 934 "buffer $name was not inserted on [$net getName]"
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr inserted
    }
    incr split_nets
}
utl::info FLW 935 "split the loads of $split_nets clock nets behind $inserted buffers"
