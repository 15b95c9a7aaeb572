source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set grid_x [plan_um 0.432]
set grid_y [plan_um 2.16]
set halo [plan_um $::env(MACRO_HALO)]
set channel [plan_um 8.64]

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# Each register file is told apart by the data it carries: a predictor copy by the dispatch slot
# whose PC index reaches its read address, a payload RAM by the issue port that its read data feeds.
# The search runs through cells and flops and returns the bit of the nearest matching port, or -1.
proc trace_to_port {start direction pattern} {
  set frontier [list $start]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} { return $bit }
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} continue
        if {$direction eq "in" && [$other isOutputSignal]} {
          lappend next {*}[signal_iterms [$other getInst] in]
        }
        if {$direction eq "out" && [$other isInputSignal]} {
          lappend next {*}[signal_iterms [$other getInst] out]
        }
      }
    }
    set frontier $next
  }
  return -1
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc place_register_file {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Hard placement blockage over the halo, so the placer leaves it empty as the rows do.
proc block_halo {inst halo} {
  set box [$inst getBBox]
  lassign [plan_core] left bottom right top
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max($left, [$box xMin] - $halo)}] [expr {max($bottom, [$box yMin] - $halo)}] \
    [expr {min($right, [$box xMax] + $halo)}] [expr {min($top, [$box yMax] + $halo)}]
}

lassign [plan_core] core_left core_bottom core_right core_top

# PREDICTOR COPIES
# Mirrored pairs along the north edge, each over the dispatch logic of its two slots. The copy of
# the even slot is mirrored so that both read ports face the shared channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set bit [trace_to_port [$inst findITerm "raddr_in\[0\]"] in disp_pc_index]
  if {$bit < 0} { utl::error FLW 1 "No dispatch slot reaches the read address of [$inst getName]" }
  set slot [expr {$bit / 12}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pair_centre [lindex [plan_slot_span [expr {$slot | 1}]] 0]
  set y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - $height}] $grid_y]}]
  if {$slot % 2 == 0} {
    set x [snap_down [expr {$pair_centre - $channel / 2 - $width}] $grid_x]
    place_register_file $inst $x $y MY
  } else {
    set x [expr {[snap_down [expr {$pair_centre + $channel / 2}] $grid_x] + $grid_x}]
    place_register_file $inst $x $y R0
  }
  block_halo $inst $halo
  puts "Predictor copy [$inst getName] for slot $slot at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# PAYLOAD RAMS
# At the foot of their queue columns along the south edge, on the east side of the column with the
# read port facing west, towards the issue registers of the same port.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set iterm [$inst findITerm "rdata_out\[0\]"]
  set port [trace_to_port $iterm out iss_op]
  if {$port >= 0} {
    set port [expr {$port / 46}]
  } else {
    set port [trace_to_port $iterm out lsu_op]
    if {$port < 0} { utl::error FLW 2 "No issue port is fed by the read data of [$inst getName]" }
    set port [expr {6 + $port / 46}]
  }
  set width [[$inst getMaster] getWidth]
  lassign [plan_column_span $port] column_left column_right
  set x [snap_down [expr {$column_right - $halo - $width}] $grid_x]
  place_register_file $inst $x $core_bottom R0
  block_halo $inst $halo
  puts "Payload RAM [$inst getName] for port $port at [ord::dbu_to_microns $x] [ord::dbu_to_microns $core_bottom]"
}
