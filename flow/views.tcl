set step $::env(NBFE_VIEWS_STEP)
set views $::env(NBFE_VIEWS_DIR)
set odb $::env(NBFE_VIEWS_ODB)
set sdc $::env(NBFE_VIEWS_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rules $platform/rcx_patterns.rules

# corner libraries, the slow corner's for the runs that write a mode's constraints
# the kit characterizes the SRAM fast corner at -55 C only, against -40 C for the standard cells
set conditions {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set corner [expr {$step in {func scan} ? "slow" : $step}]
if {![dict exists $conditions $corner]} {
    utl::error FLW 960 "unknown step $step, expected a corner ([dict keys $conditions]) or a mode (func scan)"
}
lassign [dict get $conditions $corner] cells macros
set libraries [list $platform/lib/$cells.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $sram/${macro}_$macros.lib
}
foreach file [concat $libraries [list $odb $rules $sdc]] {
    if {![file readable $file]} {
        utl::error FLW 961 "$file is missing"
    }
}
file mkdir $views $views/sources

foreach library $libraries {
    read_liberty $library
}
read_db $odb
set block [ord::get_db_block]

# source database, recorded before any view is written
set written {}
switch $step {
    func - scan {
        lappend written nbfe_$step.sdc
    }
    slow {
        lappend written nbfe_slow.spef nbfe.v nbfe.lef nbfe_slow.lib
    }
    default {
        lappend written nbfe_$step.spef nbfe_$step.lib
    }
}
foreach file $written {
    file delete $views/$file
}
set source [open $views/sources/$step.txt w]
puts $source "[lindex [exec sha256sum $odb] 0]  $odb"
puts $source [join $written \n]
close $source

# test_mode and scan_en are held as in operation, so NBFE_SCAN_FREE is dropped
unset -nocomplain ::env(NBFE_SCAN_FREE)
set ::clock_tree_built 1

# constraints of a mode, as sign-off reads them
if {$step in {func scan}} {
    read_sdc $sdc
    write_sdc -no_timestamp $views/nbfe_$step.sdc
} else {
    # parasitics
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        utl::error FLW 964 "$odb has no routed signal nets"
    }

    # The platform has one set of extraction rules, which are nominal. Sign-off takes the slow corner's capacitance
    # 12% above them and the fast corner's 12% below, and so do the views.
    set spef $views/nbfe_$corner.spef
    set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $capacitance -gndc_factor $capacitance -res_factor 1.0
    write_spef $spef
    file delete nbfe.totCap
    if {![file exists $spef]} {
        utl::error FLW 962 "extraction wrote no $spef"
    }
    read_spef $spef

    # functional constraints of the built tree
    # The boundary driving cell is left out, because write_timing_model adds the clock port's driver delay into
    # every arc.
    rename set_driving_cell sta_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $sdc
    rename set_driving_cell ""
    rename sta_set_driving_cell set_driving_cell

    report_checks -path_delay min_max -format end -group_path_count 1

    # corner-free views, once
    if {$corner eq "slow"} {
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

    # written last, because make takes the timing model as the sign of a complete run
    write_timing_model -library_name nbfe_$corner -cell_name nbfe $views/nbfe_$corner.lib
}
