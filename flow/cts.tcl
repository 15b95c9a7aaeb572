# REGISTER FILE CLOCKS
# Each clock pin taken off before the tree joins the leaf net of its own clock whose driver is
# nearest, so that the register file is clocked with the flops around it.
proc ::leaf_nets_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match *BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          continue
        }
      }
      if {[string match SDFH* [$master getName]]} { set drives_flops 1 }
    }
    if {$drives_flops} { lappend leaves $current }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [::leaf_nets_below $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { set best $net }
  $iterm connect $best
  puts [format "Register file pin %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew

# REPAIR
repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
