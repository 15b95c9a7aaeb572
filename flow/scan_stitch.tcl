# SCAN CHAIN STITCHING
# Sixteen chains, balanced to within one flop, ordered by location. The aclk flops come first in
# the order, so that a single chain passes between the clocks; a lockup latch on the launching
# flop's clock sits at that point. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc ::scan_clock_root {net} {
  # Walk back from a clock pin through clock gates and buffers to the clock port
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# FLOPS BY CLOCK
set flops {aclk {} clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 911 "flop [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# ORDER BY LOCATION
# Serpentine over horizontal bands, left to right and back, so that consecutive flops are neighbours.
proc ::scan_serpentine {insts bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set rows {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {min($bands - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
    lappend rows [list $band $x $inst]
  }
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set row [lsearch -all -inline -index 0 $rows $band]
    set row [lsort -integer -index 1 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $row]
    foreach entry $row { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

set order [concat [::scan_serpentine [dict get $flops aclk] 2] [::scan_serpentine [dict get $flops clk] $chain_count]]
set total [llength $order]

# STITCH
set scan_enable [$block findNet scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set previous_net [$block findNet "scan_in\[$chain\]"]
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set launch_clock [[$previous findITerm CLK] getNet]
      if {[::scan_clock_root $launch_clock] ne [::scan_clock_root [[$inst findITerm CLK] getNet]]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $launch_clock
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The scan output was tied low in the netlist; a buffer from the last flop now drives it.
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 913 "scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  puts "Scan chain $chain: $length flops"
}
global_connect

if {$start != $total} {
  utl::error FLW 912 "stitched $start of $total flops"
}
puts "Scan stitching: $total flops in $chain_count chains, [dict size $flops] clocks, $lockups lockup latch(es)"
