# trial clock tree on a placed database at the typical corner, with placement wires, to compare tree buffers:
# NBFE_TRIAL_ODB is the placed database, NBFE_TRIAL_BUFFERS the buffer list (empty: the tree builder's own choice),
# NBFE_TRIAL_ARGUMENTS further arguments of the tree builder, and NBFE_TRIAL_OUT, if set, the database written with
# the tree
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(NBFE_TRIAL_ODB)
set ::env(NBFE_SCAN_FREE) 1
read_sdc constraints/nbfe_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the flow's settings but for the buffers
set arguments [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8]
if {$::env(NBFE_TRIAL_BUFFERS) ne ""} {
    lappend arguments -buf_list $::env(NBFE_TRIAL_BUFFERS)
}
if {[info exists ::env(NBFE_TRIAL_ARGUMENTS)]} {
    lappend arguments {*}$::env(NBFE_TRIAL_ARGUMENTS)
}
clock_tree_synthesis {*}$arguments
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_power
report_clock_skew
set counts [dict create]
foreach inst [get_cells clk*] {
    dict incr counts [get_property $inst ref_name]
}
puts "tree cells $counts"
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(NBFE_TRIAL_OUT)]} {
    write_db $::env(NBFE_TRIAL_OUT)
}
