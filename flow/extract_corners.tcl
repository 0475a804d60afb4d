source $::env(PROJECT_DIR)/eco/route_eco.tcl
eco::read_routed $::env(NBFE_EXTRACT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The platform's extraction rules are nominal, so the slow corner gets 12% more capacitance and the fast one 12% less,
# as sign-off takes them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12 -res_factor 1.0
write_spef $::env(NBFE_EXTRACT_SPEF)_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}] -res_factor 1.0
write_spef $::env(NBFE_EXTRACT_SPEF)_fast.spef
file delete $::env(DESIGN_NAME).totCap

read_spef -corner slow $::env(NBFE_EXTRACT_SPEF)_slow.spef
read_spef -corner fast $::env(NBFE_EXTRACT_SPEF)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
