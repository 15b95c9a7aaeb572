source /opt/signoff/sdc.tcl

# The flow reads this file again once the clock tree is built, with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# Both clocks shift at 100 MHz from the same source edges.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every flop takes its scan input, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written without a driver on the clock ports, which would otherwise be counted
# into every arc of the view, and without port loads. write_timing_model should set the loads aside,
# but it kept them once the port budgets below had timed the block, and the output arcs then counted
# each load twice.
if {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_inputs]
  set_load 10 [all_outputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical Liberty view only. Their delay and check arcs are scaled by how
# far the kit's own flop moves from TT at each corner: CLK to QN of DFFHQNx1_ASAP7_75t_L (SEQ LVT
# libraries), averaged over the 7x7 cell_rise and cell_fall tables, is 1.438 times TT at SS and
# 0.735 times TT at FF. The 5% OCV comes on top (1.510 late at SS, 0.698 early at FF), and 10% each
# way is the least that sign-off accepts for a typical-only view. Flow sessions load both corners at
# once, so they take the slow figure late and the fast figure early.
set role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "flow"}]
switch $role {
  slow { set macro_late 1.510; set macro_early 0.900 }
  fast { set macro_late 1.100; set macro_early 0.698 }
  typical { set macro_late 1.100; set macro_early 0.900 }
  default { set macro_late 1.510; set macro_early 0.698 }
}
set_timing_derate -cell_delay -late $macro_late [get_lib_cells */fakeregfile*]
set_timing_derate -cell_delay -early $macro_early [get_lib_cells */fakeregfile*]

# Setup checks take the late figure, so the 50 ps of the view become 75.5 ps at SS. Hold checks keep
# the 50 ps, because the early figure would lower them to 34.9 ps at FF, where hold is checked, and a
# derate that eases a check is not accepted.
set_timing_derate -cell_check -late $macro_late [get_lib_cells */fakeregfile*]

# PORT BUDGETS
# 4 ns each way in shift, counted from the mean clock arrival at the registers.
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

proc ports_except {ports patterns} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set listed 1 }
    }
    if {!$listed} { lappend kept $port }
  }
  return $kept
}

# AXI4-Lite and its reset on aclk
set axi_inputs [concat [get_ports axi_* -filter "direction == input"] [get_ports aresetn]]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 4000 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 4000 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Every other port on clk, scan chains included
set clk_inputs [ports_except [all_inputs -no_clocks] {axi_* aresetn}]
set clk_outputs [ports_except [all_outputs] {axi_*}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
