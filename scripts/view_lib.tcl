# Timing groups from output ports in the kit's libraries
suppress_message STA 1212

foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Functional mode at this corner alone. SCAN_SHIFT_TIMED would leave scan_en free, and TIMING_VIEWS
# keeps the driving cell off the clock ports and the loads off every port (see the constraints).
unset -nocomplain ::env(SCAN_SHIFT_TIMED)
set ::env(TIMING_VIEWS) 1
set ::SIGNOFF_ROLE $::env(VIEWS_CORNER)
set ::clock_tree_built 1
source $::env(VIEWS_FUNC_SDC)
source $::env(VIEWS_CORNER_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# TIMING MODEL
write_timing_model -library_name capua_iq_$::env(VIEWS_CORNER) -cell_name capua_iq $::env(VIEWS_LIB)
