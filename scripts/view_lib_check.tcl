# PORT FIGURES
# Every port gets a zero delay on its own clock, so a figure is the period less the worst slack
# (setup, clock to output max) or that slack itself (hold negated, clock to output min). Both
# sessions set the same delays, so a port timed against the other clock shifts both figures alike.
proc port_figures {} {
  foreach clock {clk aclk} {
    set period($clock) [get_property [get_clocks $clock] period]
  }
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set clock [expr {[string match axi_* $name] || $name eq "aresetn" ? "aclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend ports $name $clock $port
  }
  set_load 10 [all_outputs]

  set figures {}
  foreach {name clock port} $ports {
    set direction [get_property $port direction]
    set values [list $direction]
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
        } else {
          set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
        }
        if {![llength $paths]} {
          lappend values {}
          continue
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        if {$delay eq "max"} {
          set figure [expr {$period($clock) - $slack}]
        } elseif {$direction eq "input"} {
          set figure [expr {-$slack}]
        } else {
          set figure $slack
        }
        lappend values [format %.3f $figure]
      }
    }
    dict set figures $name $values
  }
  return $figures
}

# One port a line: name, direction and the four figures, "-" where a figure is missing
proc write_figures {path figures} {
  set file [open $path.part w]
  dict for {name values} $figures {
    puts $file [join [concat [list $name] [lmap value $values {expr {$value eq "" ? "-" : $value}}]]]
  }
  close $file
  file rename -force $path.part $path
}

proc read_figures {path} {
  set file [open $path]
  set figures {}
  foreach line [split [string trim [read $file]] \n] {
    set values [lmap value [lrange $line 1 end] {expr {$value eq "-" ? "" : $value}}]
    dict set figures [lindex $line 0] $values
  }
  close $file
  return $figures
}

if {[info exists ::env(VIEWS_ODB)]} {
  # BLOCK ON THE ROUTED DATABASE
  # Timing groups from output ports in the kit's libraries
  suppress_message STA 1212
  foreach file $::env(VIEWS_LIBS) {
    read_liberty $file
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)

  # The constraints are read as before the tree so that no port delay gets a reference pin, which
  # OpenSTA can't replace. The delays are replaced below and the clocks propagated here instead.
  unset -nocomplain ::env(SCAN_SHIFT_TIMED)
  set ::env(TIMING_VIEWS) 1
  set ::SIGNOFF_ROLE $::env(VIEWS_CORNER)
  set ::clock_tree_built 0
  source $::env(VIEWS_FUNC_SDC)
  source $::env(VIEWS_CORNER_SDC)
  set_propagated_clock [all_clocks]

  # The block keeps its OCV and register file derates. Uncertainty is the chip's own.
  set_clock_uncertainty 0 [all_clocks]

  set figures [port_figures]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set figures [$bterm getName] supply
    }
  }
  write_figures $::env(VIEWS_CHECK_BLOCK) $figures
  puts "Block figures of [dict size $figures] ports at the $::env(VIEWS_CORNER) corner"
  exit
}

# VIEW IN A WRAPPER
# The latest arrivals from the view, the earliest from the min view, as the chip reads them
read_liberty -max $::env(VIEWS_LIB)
read_liberty -min $::env(VIEWS_LIB_MIN)
set cell [sta::find_liberty_cell capua_iq]
if {$cell in {"" NULL}} {
  error "$::env(VIEWS_LIB) holds no cell capua_iq"
}
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [$port name]
  set range ""
  regexp {\[\d+:\d+\]$} [$port bus_name] range
  lappend names $name
  lappend declarations "  [get_property [lindex [get_lib_pins capua_iq/$name] 0] direction] $range $name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
file mkdir $::env(VIEWS_CHECK_DIR)
set wrapper $::env(VIEWS_CHECK_DIR)/wrapper_$::env(VIEWS_CORNER).v
set file [open $wrapper w]
puts $file "module capua_iq_view ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  capua_iq block ([join $connections {, }]);"
puts $file endmodule
close $file
read_verilog $wrapper
link_design capua_iq_view

# With ideal clocks OpenSTA takes the clock tree path arcs off every arc of the view, so the clocks
# are propagated as the chip will time them after its own tree.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 [get_ports aclk]
set_propagated_clock [all_clocks]
set_input_transition 60 [all_inputs]
set view [port_figures]
if {[info exists ::env(VIEWS_FIGURES)]} {
  write_figures $::env(VIEWS_FIGURES) $view
  puts "View figures of [dict size $view] ports at the $::env(VIEWS_CORNER) corner"
  exit
}
write_figures $::env(VIEWS_CHECK_DIR)/view_$::env(VIEWS_CORNER).figures $view

# The chip's own 5% OCV on the view's arcs, as the block's constraints set it. It reaches the clock
# tree path and clock-to-output arcs and not the setup and hold arcs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set view_ocv [port_figures]
write_figures $::env(VIEWS_CHECK_DIR)/view_ocv_$::env(VIEWS_CORNER).figures $view_ocv

# COMPARISON
# A figure is optimistic where the view asks less setup or hold of an input, or gives an output
# later in its earliest arrival or sooner in its latest, than the block does.
set groups {input {{input setup} {input hold}} output {{output max} {output min}}}

proc compare {block view tolerance} {
  set result [dict create missing {} unread {} untimed {} supplies {} failed {}]
  foreach group [concat {*}[dict values $::groups]] {
    dict set result compared $group 0
    dict set result over $group 0
    dict set result worst $group {0 -}
    dict set result optimism $group {-inf -}
  }
  dict for {name figures} $block {
    if {$figures eq "supply"} {
      dict lappend result supplies $name
      continue
    }
    if {![dict exists $view $name]} {
      dict lappend result missing $name
      continue
    }
    set modelled [dict get $view $name]
    if {[join [concat [lrange $figures 1 end] [lrange $modelled 1 end]] ""] eq ""} {
      dict lappend result untimed $name
      continue
    }
    foreach group [dict get $::groups [lindex $figures 0]] pair {{1 2} {3 4}} {
      set difference -1
      set optimism -inf
      foreach index $pair {
        set figure [lindex $figures $index]
        set model [lindex $modelled $index]
        if {$figure eq "" && $model eq ""} continue
        if {$figure eq "" || $model eq ""} {
          dict lappend result unread "$name $group"
          set difference -1
          break
        }
        set difference [expr {max($difference, abs($model - $figure))}]
        set sign [expr {$group eq "output min" ? 1 : -1}]
        set optimism [expr {max($optimism, $sign * ($model - $figure))}]
      }
      if {$difference < 0} continue
      dict set result compared $group [expr {[dict get $result compared $group] + 1}]
      if {$difference >= [lindex [dict get $result worst $group] 0]} {
        dict set result worst $group [list $difference $name]
      }
      if {$optimism >= [lindex [dict get $result optimism $group] 0]} {
        dict set result optimism $group [list $optimism $name]
      }
      if {$difference > $tolerance || $optimism > $::env(VIEWS_CHECK_OPTIMISM)} {
        dict set result over $group [expr {[dict get $result over $group] + 1}]
        dict lappend result failed [list $difference $optimism $name $group]
      }
    }
  }
  foreach name [dict keys $view] {
    if {![dict exists $block $name]} {
      dict lappend result missing "$name (not a port of the block)"
    }
  }
  return $result
}

proc report {title result tolerance} {
  puts $title
  puts [format "%-14s %6s %6s %16s  %-16s %15s  %s" figure ports over "worst diff (ps)" port \
    "optimism (ps)" port]
  foreach group [concat {*}[dict values $::groups]] {
    lassign [dict get $result worst $group] difference port
    lassign [dict get $result optimism $group] optimism optimistic
    puts [format "%-14s %6d %6d %16.1f  %-16s %15.1f  %s" $group [dict get $result compared $group] \
      [dict get $result over $group] $difference $port $optimism $optimistic]
  }
  foreach item [concat [lrange [dict get $result missing] 0 9] [lrange [dict get $result unread] 0 9]] {
    puts "  $item"
  }
  foreach group [concat {*}[dict values $::groups]] {
    set listed [lsearch -all -inline -exact -index 3 [dict get $result failed] $group]
    foreach item [lrange [lsort -real -decreasing -index 0 $listed] 0 2] {
      lassign $item difference optimism name group
      puts [format "  %s %s off by %.1f ps, optimistic by %.1f ps" $name $group $difference $optimism]
    }
  }
  set failures {}
  foreach {key text} {missing "ports missing" unread "figures unread"} {
    if {[llength [dict get $result $key]]} {
      lappend failures "[llength [dict get $result $key]] $text"
    }
  }
  set count [llength [dict get $result failed]]
  if {$count && $tolerance == inf} {
    lappend failures "$count figures optimistic by more than $::env(VIEWS_CHECK_OPTIMISM) ps"
  } elseif {$count} {
    lappend failures "$count figures off by more than $tolerance ps or optimistic by more than\
      $::env(VIEWS_CHECK_OPTIMISM) ps"
  }
  return $failures
}

set block [read_figures $::env(VIEWS_CHECK_BLOCK)]
set tolerance $::env(VIEWS_CHECK_TOLERANCE)
set plain [compare $block $view $tolerance]
set with_ocv [compare $block $view_ocv inf]

# REPORT
puts "Liberty views $::env(VIEWS_LIB) (max) and $::env(VIEWS_LIB_MIN) (min) against the routed block\
  with its derates at the $::env(VIEWS_CORNER) corner"
puts "Outputs loaded with 10 fF, inputs driven with a 60 ps slew, tolerance $tolerance ps"
puts "Supply ports, not compared: [join [dict get $plain supplies] {, }]"
puts "Untimed in the block and in the view: [join [dict get $plain untimed] {, }]"
set failures [report "View without derates" $plain $tolerance]
foreach failure [report "View with 5% OCV, optimism only" $with_ocv inf] {
  lappend failures "with OCV: $failure"
}
if {[llength $failures]} {
  puts "FAIL $::env(VIEWS_CORNER): [join $failures {, }]"
  exit 1
}
puts "PASS $::env(VIEWS_CORNER)"
