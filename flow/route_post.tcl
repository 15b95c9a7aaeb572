# DESIGN REPAIR ON ROUTED PARASITICS
# Slew and capacitance are repaired on the global routes, and only the nets that this changes are
# routed again. Timing repair is left to the ECO on the routed database.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
