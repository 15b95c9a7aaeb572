source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/place_timing.tcl
