# Timing groups from output ports in the kit's libraries
suppress_message STA 1212

foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Functional mode at this corner alone, as sign-off reads it
unset -nocomplain ::env(SCAN_SHIFT_TIMED) ::env(TIMING_VIEWS)
set ::SIGNOFF_ROLE $::env(VIEWS_CORNER)
set ::clock_tree_built 1
source $::env(VIEWS_FUNC_SDC)
source $::env(VIEWS_CORNER_SDC)

set report [open $::env(CLOCK_PAIR_REPORT).part w]
proc say {text} {
  puts $text
  puts $::report $text
}

# CROSSINGS
# Worst slack from the registers of one clock into those of the other, uncertainty included
proc crossing {from to delay} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no [dict get {max setup min hold} $delay] path from $from to $to"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

say "Clock pair at the $::env(VIEWS_CORNER) corner, functional mode, extracted, with derates and uncertainty"
foreach {from to} {clk aclk aclk clk} {
  foreach delay {max min} {
    lassign [crossing $from $to $delay] slack($from,$delay) start end
    say [format "%-4s to %-4s %-5s slack %8.1f ps  %s -> %s" $from $to \
      [dict get {max setup min hold} $delay] $slack($from,$delay) $start $end]
  }
}

# An aclk that reaches the block later than clk moves every capture of a crossing into aclk later
# and every launch out of aclk later, and an earlier aclk the opposite way.
set later [expr {min($slack(clk,min), $slack(aclk,max))}]
set earlier [expr {min($slack(clk,max), $slack(aclk,min))}]
say [format "aclk later than clk at the pins: up to %.1f ps" $later]
say [format "aclk earlier than clk at the pins: up to %.1f ps" $earlier]

# REGISTER FILE CHECKS
# The worst setup and hold paths into the register files, whose check arcs carry the macro derate
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
if {![llength $macros]} {
  error "no register file instances"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
foreach delay {max min} kind {setup hold} {
  sta::redirect_string_begin
  report_checks -to $macro_inputs -path_delay $delay -format full_clock_expanded -fields {slew cap} \
    -digits 1 -group_path_count 1
  set text [sta::redirect_string_end]
  puts $report $text
  if {![regexp "(-?\[0-9.\]+) +-?\[0-9.\]+ +library $kind time" $text -> check]} {
    error "no library $kind time in the register file $kind report"
  }
  say [format "register file %s: library %s time %.1f ps, slack %.1f ps" $kind $kind [expr {abs($check)}] \
    [get_property [lindex [find_timing_paths -to $macro_inputs -path_delay $delay] 0] slack]]
}

close $report
file rename -force $::env(CLOCK_PAIR_REPORT).part $::env(CLOCK_PAIR_REPORT)
