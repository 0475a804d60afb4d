set corner $::env(NBFE_VIEWS_CORNER)
set views $::env(NBFE_VIEWS_DIR)
set odb $::env(NBFE_VIEWS_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rules $platform/rcx_patterns.rules

# corner libraries
# the kit characterizes the SRAM fast corner at -55 C only, against -40 C for the standard cells
set conditions {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $conditions $corner]} {
    utl::error FLW 960 "unknown corner $corner, expected one of [dict keys $conditions]"
}
lassign [dict get $conditions $corner] cells macros
set libraries [list $platform/lib/$cells.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $sram/${macro}_$macros.lib
}
foreach file [concat $libraries [list $odb $rules]] {
    if {![file readable $file]} {
        utl::error FLW 961 "$file is missing"
    }
}
file mkdir $views
file delete $views/nbfe_$corner.lib

foreach library $libraries {
    read_liberty $library
}
read_db $odb
set block [ord::get_db_block]

# parasitics
# the platform has one set of extraction rules, so every corner gets the same extraction
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef $views/nbfe_$corner.spef
file delete $spef
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    file delete nbfe.totCap
    if {![file exists $spef]} {
        utl::error FLW 962 "extraction wrote no $spef"
    }
    read_spef $spef
} elseif {[info exists ::env(NBFE_VIEWS_UNROUTED)] && $::env(NBFE_VIEWS_UNROUTED)} {
    utl::warn FLW 963 "$odb has no routed signal nets, so no SPEF is written and the timing model uses placement estimates"
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    utl::error FLW 964 "$odb has no routed signal nets"
}

# operating constraints of the built tree
# NBFE_SCAN_FREE is dropped so that test_mode and scan_en are held at 0 as in operation, and the boundary driving cell is
# left out, because write_timing_model adds the clock port's driver delay into every arc
unset -nocomplain ::env(NBFE_SCAN_FREE)
set ::clock_tree_built 1
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/nbfe_func.sdc
rename set_driving_cell ""
rename sta_set_driving_cell set_driving_cell

report_checks -path_delay min_max -format end -group_path_count 1

# corner-free views, once
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/nbfe.sdc
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
                || [get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/nbfe.v
    write_abstract_lef -bloat_occupied_layers $views/nbfe.lef
}

# written last, because make takes the timing model as the sign of a complete session
write_timing_model -library_name nbfe_$corner -cell_name nbfe $views/nbfe_$corner.lib
