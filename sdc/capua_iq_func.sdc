source /opt/signoff/sdc.tcl

# The flow reads this file again once the clock tree is built, with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]
# aclk is divided from clk upstream and rises with every other clk edge, so both are timed as one
# synchronous pair from the same source edges.
create_clock -name aclk -period 2352 -waveform {0 1176} [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off, and with it the test enable of every clock gate. The flow
# leaves the enable free instead (SCAN_SHIFT_TIMED), so that the shift paths get hold repair too.
if {![info exists ::env(SCAN_SHIFT_TIMED)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The free enable would give every scan flop a setup path from the port at the core clock, which
  # exists in no mode: the functional mode holds it low, and the shift mode times it at 100 MHz.
  set_false_path -setup -from [get_ports scan_en]
}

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
# Budgets count from the mean clock arrival at the registers. Sign-off times each corner in a
# session of its own and takes the register nearest that corner's mean. A session with both corners
# loaded takes the register that is nearest over both: on the eleventh pass that register was
# clocked 3.9 ps earlier at SS than sign-off's, so the flow and its ECO read a dispatch clock gate
# enable at -1.8 ps where sign-off read -5.8 ps. Flow sessions therefore count from the register
# nearest the slow corner's mean, where setup is timed.
proc at_slow_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow] || [dict size $means] < 2} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means slow]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name slow]} continue
    set offset [expr {abs([dict get $rising $name slow] - $mean)}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    return [at_mean_arrival $clock]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $name -reference_pin $nearest]
}

if {$role eq "flow"} {
  set clk_outside [at_slow_mean_arrival clk]
  set aclk_outside [at_slow_mean_arrival aclk]
} else {
  set clk_outside [at_mean_arrival clk]
  set aclk_outside [at_mean_arrival aclk]
}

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

# Load/store unit, 65% of the cycle each way because its cache tag compare fills the cycle.
# lsu_cancel is used in the cycle it arrives, so its paths end at the entry ready bits.
set lsu_inputs [get_ports lsu_* -filter "direction == input"]
set lsu_outputs [get_ports lsu_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 765 $lsu_inputs
set_input_delay {*}$clk_outside -min 0 $lsu_inputs
set_output_delay {*}$clk_outside -max 765 $lsu_outputs
set_output_delay {*}$clk_outside -min 0 $lsu_outputs

# Dispatch
set dispatch_inputs [get_ports disp_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 530 $dispatch_inputs
set_input_delay {*}$clk_outside -min 0 $dispatch_inputs

# Integer issue
set issue_outputs [get_ports iss_*]
set_output_delay {*}$clk_outside -max 470 $issue_outputs
set_output_delay {*}$clk_outside -min 0 $issue_outputs

# Writeback tags
set writeback_inputs [get_ports wb_*]
set_input_delay {*}$clk_outside -max 590 $writeback_inputs
set_input_delay {*}$clk_outside -min 0 $writeback_inputs

# AXI4-Lite and its reset
set axi_inputs [concat [get_ports axi_* -filter "direction == input"] [get_ports aresetn]]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 940 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 940 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Every other port: reset, scan, dispatch flow control
set other_inputs [ports_except [all_inputs -no_clocks] {lsu_* disp_* wb_* axi_* aresetn}]
set other_outputs [ports_except [all_outputs] {lsu_* iss_* axi_*}]
set_input_delay {*}$clk_outside -max 765 $other_inputs
set_input_delay {*}$clk_outside -min 0 $other_inputs
set_output_delay {*}$clk_outside -max 765 $other_outputs
set_output_delay {*}$clk_outside -min 0 $other_outputs
