# Timing groups from output ports in the kit's libraries
suppress_message STA 1212

foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The mode's own constraints after the tree at this corner, as sign-off reads them, with drivers on
# every input. SCAN_SHIFT_TIMED, which the flow exports, would leave scan_en free in the functional
# mode.
unset -nocomplain ::env(SCAN_SHIFT_TIMED) ::env(TIMING_VIEWS)
set ::SIGNOFF_ROLE $::env(VIEWS_CORNER)
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
source $::env(VIEWS_CORNER_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)

# SCAN ENABLE
set scan_en [dict get {func 0 shift 1} $::env(VIEWS_MODE)]
set file [open $::env(VIEWS_SDC)]
set written [read $file]
close $file
if {![regexp "set_case_analysis $scan_en \[^\n\]*scan_en" $written]} {
  error "$::env(VIEWS_SDC) does not hold scan_en at $scan_en"
}

# REGISTER FILE DERATES
# Delay arcs both ways and setup checks at every corner, hold checks at SS only
set derates {cell_delay early cell_delay late cell_check late}
if {$::env(VIEWS_CORNER) eq "slow"} {
  lappend derates cell_check early
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  foreach {type side} $derates {
    if {![regexp "set_timing_derate -$type -$side \[0-9.\]+ \[^\n\]*$macro" $written]} {
      error "$::env(VIEWS_SDC) has no $side $type derate on $macro"
    }
  }
}
