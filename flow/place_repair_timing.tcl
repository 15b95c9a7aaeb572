# TIMING AFTER PLACEMENT REPAIR
set ::place_timing_report 3_6_place_repair_timing.rpt
source $::env(FLOW_DIR)/place_timing.tcl
