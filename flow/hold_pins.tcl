# HOLD AT THE PIN
# Hold repair weighs a buffer against the setup slack of the whole driving net, so it leaves inputs
# whose driver also feeds failing setup paths: scan inputs behind a chain predecessor on a critical
# path, and dispatch link inputs behind the dispatch ports. A buffer goes straight in front of each
# such input, in rounds until it holds. A scan input has a setup check in the shift mode only, at
# 100 MHz. A data input takes the buffer only where its own setup slack has room for several.
# Paths from the ports are held to a margin: in the fifth full pass the dispatch port inputs read
# +0.9 ps of hold slack at FF on the global routes and -18.7 ps after extraction, and they were
# all 86 endpoints that failed hold there. Scan inputs are held to the flow's margin, which hold
# repair left them short of once useful skew had moved their capture clocks.
proc ::repair_hold_at_pins {} {
  set port_margin 25.0
  set scan_margin [expr {double($::env(HOLD_SLACK_MARGIN))}]
  set scan_count 0
  set data_count 0
  for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $port_margin] {
      set from_port [expr {![string match */* [get_full_name [get_property $path startpoint]]]}]
      set scan_input [string match */SI [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {$slack < 0 || $from_port || ($scan_input && $slack < $scan_margin)} {
        lappend endpoints [get_property $path endpoint]
      }
    }

    # The setup query below updates the timer, which frees the paths above.
    set scan_pins {}
    set data_pins {}
    foreach pin $endpoints {
      set name [get_full_name $pin]
      if {[string match */SI $name]} {
        lappend scan_pins $pin
      } elseif {[string match */D $name] && [get_property $pin slack_max] > 60.0} {
        lappend data_pins $pin
      }
    }
    if {$scan_pins eq {} && $data_pins eq {}} break
    foreach pin $scan_pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name scan_hold_late
      incr scan_count
    }
    foreach pin $data_pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name data_hold_late
      incr data_count
    }
  }
  puts "Hold at the pin after repair: $scan_count scan input buffers, $data_count data input buffers"
}
