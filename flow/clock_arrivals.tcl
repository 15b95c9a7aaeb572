# Arrivals in seconds for each register clock pin, by corner, from the timer's paths at the pin.
proc ::clock_arrivals {clock_name} {
  set clock [sta::find_clock $clock_name]
  set edge_time [lindex [$clock waveform] 0]
  set arrivals {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner tag_clock]} continue
      if {$tag_clock ne $clock_name} continue
      set name [get_full_name $pin]
      set latency [expr {[$path arrival] - $edge_time}]
      if {![dict exists $arrivals $corner $name] || [dict get $arrivals $corner $name] < $latency} {
        dict set arrivals $corner $name $latency
      }
    }
    $paths finish
  }
  return $arrivals
}

