# Sign-off times each corner in a session of its own and counts the port budgets from the register
# nearest that corner's mean clock arrival. A session with both corners loaded takes the register
# that is nearest over both: on the eleventh pass that register was clocked 3.9 ps earlier at SS
# than sign-off's, so the flow and its ECO read a dispatch clock gate enable at -1.8 ps where
# sign-off read -5.8 ps. Such sessions count from the register nearest the slow corner's mean, where
# setup is timed, as sign-off does at SS.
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
