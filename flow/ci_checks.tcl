set failures 0
proc ::fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

source [file join [file dirname [info script]] slow_libraries.tcl]
read_db $::env(NBFE_CHECK_ODB)
set block [ord::get_db_block]

# constraints of the mode as sign-off reads them, every warning counted as a miss
set ::clock_tree_built 1
set sdc constraints/nbfe_$::env(NBFE_MODE).sdc
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$status} {
    fail "$sdc: $message"
}
foreach line [split $log \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        fail "$sdc: $line"
    }
}

# unconstrained endpoints, unclocked registers, loops and the rest of check_setup
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail "[lindex $error 0] [join [lrange $error 1 8] {, }]"
}

# macros placed, fixed, inside the core, on the grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach {name other} $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps $name"
        }
    }
    lappend boxes [$inst getName] $box
}
if {[llength $boxes] != 12} {
    fail "[expr {[llength $boxes] / 2}] macros found, six expected"
}

# every supply pin on its net, and both nets reach every instance through the grid
set loose 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply $net: $message"
    }
}

if {$failures} {
    puts "ci checks ($::env(NBFE_MODE)): $failures failures"
    exit 1
}
puts "ci checks ($::env(NBFE_MODE)): passed"
