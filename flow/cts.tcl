# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
