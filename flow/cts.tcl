# CLOCK TREE NETS
# Nets of one clock below its port, reached through tree buffers only, with their depth in buffers
proc ::tree_nets {port_name} {
  set block [ord::get_db_block]
  set depths {}
  set pending [list [list [[$block findBTerm $port_name] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    dict set depths $net $depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $depths $output]} {
        lappend pending [list $output [expr {$depth + 1}]]
      }
    }
  }
  return $depths
}

proc ::drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ::nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

source $::env(FLOW_DIR)/leaf_place.tcl
::place_leaf_buffers
detailed_placement

# Leaf nets drive flops
set block [ord::get_db_block]
set leaves {}
dict for {net depth} [::tree_nets clk] {
  if {[::drives_flops $net]} { lappend leaves $net }
}

# REGISTER FILE CLOCKS
# Each register file gets a leaf buffer of its own beside its clock pins: a copy of the leaf buffer
# nearest to them, fed from the same net, so that it is clocked with the flops around it. Hung
# straight on that leaf net, the pins and their wire made it the slowest leaf of the tree, and the
# port registers on it the latest of the block.
set register_files {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  dict lappend register_files [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $register_files {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  lassign [::nearest_net $leaves $pin_x $pin_y] leaf distance
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [::copy_buffer $leaf_buffer regfile_clock_buffer_$index regfile_clock_$index]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $iterms { $iterm connect $output }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Register file %s on %s, a copy of %s fed from %s" $name [$output getName] \
    [$leaf_buffer getName] [$parent getName]]
  incr index
}
global_connect

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree existed, so neighbouring flops of a chain
# often hung on different leaves, and their shift paths missed hold by the skew between the
# leaves. They are stitched again leaf by leaf: the leaves of each clock in serpentine order by
# the centre of their flops, and the flops of a leaf in the direction of its band.
source $::env(FLOW_DIR)/scan_chains.tcl
set leaf_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend leaf_flops [[$inst findITerm CLK] getNet] [list {*}[::scan_centre $inst] $inst]
  incr flop_count
}

set order {}
foreach {clock bands} {aclk 2 clk 16} {
  set leaf_centres {}
  dict for {leaf members} $leaf_flops {
    if {[::scan_clock_root $leaf] ne $clock} continue
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend leaf_centres [list $x $y [list $y $members]]
  }
  foreach leaf [::scan_serpentine $leaf_centres $bands] {
    lassign $leaf y members
    set direction [expr {[::scan_band $y $bands] % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer -index 0 $direction $members] {
      lappend order [lindex $member 2]
    }
  }
  puts "Scan chain order: [llength $leaf_centres] $clock leaves"
}
if {[llength $order] != $flop_count} {
  utl::error FLW 914 "[llength $order] of $flop_count flops reached from aclk or clk"
}

lassign [::scan_stitch $order 16] lockups removed
puts "Scan chains stitched again by leaf: $flop_count flops, $lockups lockup latch(es), $removed buffers removed"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ACLK INSERTION DELAY
# aclk clocks a tenth of the registers, so its tree comes out some 300 ps shorter than that of clk.
# Buffers at its root bring its mean arrival to that of clk, so that the paths between the two
# clocks need no hold repair and the shift chains cross without skew.
set clk_arrival [mean_clock_arrival clk slow]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set aclk_pin [[ord::get_db_block] findBTerm aclk]
set aclk_location [list [expr {[[$aclk_pin getBBox] xMin] / double($units) + 2.0}] \
  [expr {[[$aclk_pin getBBox] yMin] / double($units)}]]
set stage 0
while {$clk_arrival - [mean_clock_arrival aclk slow] > 10 && $stage < 40} {
  insert_buffer -net aclk -buffer_cell BUFx2_ASAP7_75t_L -location $aclk_location \
    -buffer_name aclk_delay_$stage -net_name aclk_delay_$stage
  estimate_parasitics -placement
  incr stage
}
puts [format "aclk delayed by %d buffers: mean arrival %.1f ps against %.1f ps for clk" $stage \
  [mean_clock_arrival aclk slow] $clk_arrival]
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
# Setup first, then hold at both corners, shift paths included, with the flow's margin. The
# iteration bounds are meant to end a stalled pass, but in the first full pass neither acted: setup
# ended by itself at -55.6 ps and hold ran to 6,902 buffers, stalled at -65.6 ps on a scan input.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_iterations 600 -verbose

# SCAN INPUT HOLD
# Hold repair stalls on scan inputs, and left over a thousand of them failing in the trials. The
# scan input is the only load of its net that needs the delay, so buffers go in front of it alone,
# ahead of the general repair.
set hold_target [expr {double($::env(HOLD_SLACK_MARGIN))}]
set scan_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set inserted 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_hold_$scan_buffers \
      -net_name scan_hold_$scan_buffers
    incr scan_buffers
    incr inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "Scan input hold: $scan_buffers buffers"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 2000 -verbose
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
