# USEFUL SKEW
# Registers that miss setup as capture points, or come within the margin of it, and have slack to
# spare where they launch, get their clock later through buffers between their leaf and their clock
# pins, up to the port window around the mean clock arrival, less a margin. Hold repair follows.
source $::env(FLOW_DIR)/clock_arrivals.tcl

set ::skew_round [expr {[info exists ::skew_round] ? $::skew_round + 1 : 0}]
set skew_period [get_property [get_clocks clk] period]
set skew_margin 10.0
set skew_stage 25.0
set skew_max_stages 3
set port_window [expr {0.05 * $skew_period - $skew_margin}]

# Clock arrival of each register at the slow corner, in ps
set skew_arrivals [dict get [::clock_arrivals clk] slow]
set arrival_sum 0.0
dict for {pin latency} $skew_arrivals {
  set arrival_sum [expr {$arrival_sum + $latency * 1e12}]
}
set mean_arrival [expr {$arrival_sum / [dict size $skew_arrivals]}]

# Candidates and their delay in buffer stages
set selected {}
set skew_count 0
foreach clock_pin [all_registers -clock_pins -clock clk] {
  set pin_name [get_full_name $clock_pin]
  if {![dict exists $skew_arrivals $pin_name]} continue
  set arrival [expr {[dict get $skew_arrivals $pin_name] * 1e12}]
  set data_pin ""
  set output_pin ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    switch [get_property $pin lib_pin_name] {
      D { set data_pin $pin }
      QN { set output_pin $pin }
    }
  }
  if {$data_pin eq "" || $output_pin eq ""} continue

  set capture [get_property $data_pin slack_max]
  if {$capture eq "" || $capture >= $skew_margin} continue
  set launch [get_property $output_pin slack_max]
  if {$launch eq ""} continue

  # Every register stays within the port window, which also keeps the tree's skew and insertion
  # delay within their bars.
  set room [expr {min($launch - $skew_margin, $mean_arrival + $port_window - $arrival)}]
  set wanted [expr {$skew_margin - $capture}]
  set stages [expr {min($skew_max_stages, int(ceil($wanted / $skew_stage)), int($room / $skew_stage))}]
  if {$stages < 1} continue

  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend selected [list $leaf $stages] $clock_pin
  incr skew_count
}

# Buffer chains, one per leaf and delay
set buffer_cell BUFx4f_ASAP7_75t_L
set chain_index 0
set buffer_total 0
dict for {key clock_pins} $selected {
  lassign $key leaf stages
  set x 0.0
  set y 0.0
  foreach clock_pin $clock_pins {
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $clock_pins] / $units}] [expr {$y / [llength $clock_pins] / $units}]]

  set net [get_nets -of_objects [lindex $clock_pins 0]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name ${::skew_round}_${chain_index}_$stage
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $clock_pins \
      -location $location -buffer_name skew_buffer_$name -net_name skew_clock_$name]
    set net [get_nets skew_clock_$name]
    incr buffer_total
  }
  incr chain_index
}
puts [format "Useful skew: %d registers on %d chains, %d buffers, mean arrival %.1f ps, port window %.1f ps" \
  $skew_count $chain_index $buffer_total $mean_arrival $port_window]
