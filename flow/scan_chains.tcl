# SCAN CHAIN PROCEDURES
# The stitcher after global placement and the reorder after the clock tree share these.

# Walk back from a clock pin through clock gates and buffers to the clock port
proc ::scan_clock_root {net} {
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

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_band {y bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  return [expr {min($bands - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
}

# ORDER BY LOCATION
# Serpentine over horizontal bands, left to right and back, so that consecutive items are
# neighbours. Each point is a list of x, y and the item.
proc ::scan_serpentine {points bands} {
  set rows {}
  foreach point $points {
    lassign $point x y item
    lappend rows [list [::scan_band $y $bands] $x $item]
  }
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set row [lsearch -all -inline -index 0 $rows $band]
    set row [lsort -integer -index 1 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $row]
    foreach entry $row { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

# Net that feeds the first scan input of a chain, past any buffers on the scan input port
proc ::scan_chain_head {chain} {
  set net [[ord::get_db_block] findNet "scan_in\[$chain\]"]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# STITCH
# The order is cut into balanced chains. A lockup latch on the launching flop's clock sits where a
# chain passes from one clock to the other. A second call on a stitched design reuses the latch and
# the output buffer of each chain and removes buffers that fed only the scan inputs it moved.
proc ::scan_stitch {order chain_count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

  set total [llength $order]
  set base [expr {$total / $chain_count}]
  set longer [expr {$total % $chain_count}]
  set start 0
  set lockups 0
  set released {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set previous_net [::scan_chain_head $chain]
    set previous ""

    # Scan inputs had no load when the ports were buffered, so each gets its port buffer here,
    # at the pin.
    if {[llength [$previous_net getBTerms]] > 0} {
      set port [lindex [$previous_net getBTerms] 0]
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      set pin_box [$port getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      set port_net $previous_net
      set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $previous_net }
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $previous_net
    }
    foreach inst $members {
      if {$previous ne ""} {
        set launch_clock [[$previous findITerm CLK] getNet]
        if {[::scan_clock_root $launch_clock] ne [::scan_clock_root [[$inst findITerm CLK] getNet]]} {
          set latch [$block findInst "scan_lockup_$chain"]
          if {$latch eq "NULL"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm Q] connect [odb::dbNet_create $block "scan_lockup_${chain}_q"]
          }
          $latch setLocation {*}[$inst getLocation]
          $latch setPlacementStatus PLACED
          [$latch findITerm CLK] connect $launch_clock
          [$latch findITerm D] connect $previous_net
          set previous_net [[$latch findITerm Q] getNet]
          incr lockups
        }
      }
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL" && [$scan_input getNet] ne $previous_net} {
        dict set released [[$scan_input getNet] getName] 1
      }
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous $inst
    }

    # The scan output was tied low in the netlist; a buffer at its pin now drives it from the last
    # flop, so that the long wire is inside the block and not on the port net.
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set out_net [$block findNet "scan_out\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
          utl::error FLW 913 "scan_out\[$chain\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $out_net
    } elseif {[[$buffer findITerm A] getNet] ne $previous_net} {
      dict set released [[[$buffer findITerm A] getNet] getName] 1
    }
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    puts "Scan chain $chain: $length flops"
  }
  global_connect

  if {$start != $total} {
    utl::error FLW 912 "stitched $start of $total flops"
  }

  # Buffers left without a load
  set pending [dict keys $released]
  set removed 0
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loaded 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend pending [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return [list $lockups $removed]
}
