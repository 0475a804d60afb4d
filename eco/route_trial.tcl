# trial change on a routed database, five drivers one size up and three buffers
source $::env(PROJECT_DIR)/eco/route_eco.tcl
eco::read_routed $::env(NBFE_ECO_START)
set eco::stem route_trial
eco::begin

set block [ord::get_db_block]

proc ::driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# candidate nets
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set box [$net getTermBBox]
    lappend candidates [list $net [expr {[$box dx] + [$box dy]}]]
}
# widest pin span first, or with NBFE_TRIAL_SEED a seeded sample of the same nets
if {[info exists ::env(NBFE_TRIAL_SEED)]} {
    expr {srand($::env(NBFE_TRIAL_SEED))}
    set candidates [lsort -real -index 2 [lmap entry $candidates {list {*}$entry [expr {rand()}]}]]
} else {
    set candidates [lsort -integer -decreasing -index 1 $candidates]
}

# next drive strength of the same cell, if the library has one that may be used
proc ::next_size {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name - family strength]} {
        return ""
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name - size] || $size <= $strength} continue
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes $size
        }
    }
    if {![llength $sizes]} {
        return ""
    }
    return ${family}_[lindex [lsort -integer $sizes] 0]
}

set resized {}
set buffered {}
foreach entry $candidates {
    set net [lindex $entry 0]
    set inst [[driver_of $net] getInst]
    if {[dict size $resized] < 5} {
        if {[$inst getName] in [dict keys $resized]} continue
        set bigger [next_size [[$inst getMaster] getName]]
        set timing_inst [sta::find_instance [$inst getName]]
        if {$bigger eq "" || $timing_inst eq "NULL"} continue
        dict set resized [$inst getName] [list [[$inst getMaster] getName] $bigger [lindex $entry 1]]
        replace_cell $timing_inst $bigger
    } elseif {[llength $buffered] < 3} {
        set timing_net [sta::find_net [$net getName]]
        if {$timing_net eq "NULL" || [$inst getName] in [dict keys $resized]} continue
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name trial_buffer_[llength $buffered]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $timing_net -location $location -buffer_name $name
        lappend buffered [list [$net getName] [lindex $entry 1] $location]
    } else {
        break
    }
}
dict for {name change} $resized {
    utl::info FLW 980 "resized $name from [lindex $change 0] to [lindex $change 1], pin span [lindex $change 2] dbu"
}
foreach entry $buffered {
    utl::info FLW 981 "buffer on [lindex $entry 0], pin span [lindex $entry 1] dbu, at [lindex $entry 2] um"
}

eco::legalize
eco::report_changes
eco::reroute
eco::finish $::env(RESULTS_DIR)/route_trial.odb
