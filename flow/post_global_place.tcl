source $::env(FLOW_DIR)/zones.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect
