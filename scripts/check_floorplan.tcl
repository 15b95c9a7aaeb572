read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {item reason} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $item: $reason"
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

source $::env(FLOW_DIR)/plan.tcl

# UTILISATION
# Cells, taps and macros over the core; the outline was sized for the target from synthesis,
# and taps and repair may add up to ten points by the end of placement.
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
set target $::env(TARGET_UTILIZATION)
puts [format "utilisation %.1f%% (target %s%%), core %.3f x %.3f um" $utilisation $target $core_width $core_height]
if {$utilisation < $target - 3 || $utilisation > $target + 10} {
  fail utilisation [format "%.1f%% is outside %s%% -3/+10 points" $utilisation $target]
}

# ASPECT RATIO
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / $::env(CORE_ASPECT) - 1) > 0.02} {
  fail aspect_ratio [format "%.3f:1 is more than 2%% from %s:1" $aspect $::env(CORE_ASPECT)]
}

# Cells sit on sites once the database is legalised; halo and padding gaps are judged only then.
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
puts "placement: [expr {$legal ? "legalised" : "not legalised, halo contents and padding gaps not judged"}]"

# MACROS: ORIENTATION, GRID, HALO
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [box_of [$blockage getBBox]] }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY}} {
    fail macro/$name "orientation [$inst getOrient], only R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro/$name "placement status [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail macro/$name "origin ([um [$box xMin]], [um [$box yMin]]) is off the site and row grid"
  }
  set keepout [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    lassign $keepout k1 l1 k2 l2
    if {$x1 <= $k1 && $y1 <= $l1 && $x2 >= $k2 && $y2 >= $l2} { set covered 1 }
  }
  if {!$covered} {
    fail halo/$name "no hard placement blockage covers the macro and its [um $halo] um halo"
  }
  foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
      fail halo/$name "row [$row getName] reaches into the halo"
      break
    }
  }
  dict set keepouts $name $keepout
}
if {[llength $macros] != 14} {
  fail macros "[llength $macros] macros placed, 14 planned"
}
foreach inst [expr {$legal && [info exists keepouts] ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  dict for {name keepout} $keepouts {
    if {[overlaps $box $keepout]} { fail halo/$name "cell [$inst getName] inside the halo" }
  }
}

# PINS BY PREFIX
proc planned_edge {name} {
  switch -glob -- $name {
    disp_* - clk - rst_n { return north }
    iss_* - wb_* { return south }
    lsu_* { return east }
    axi_* - aclk - aresetn - scan_* { return west }
  }
  return none
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [planned_edge $name]
  if {$edge eq "none"} {
    fail pin/$name "no planned edge for this prefix"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    fail pin/$name "not placed"
    continue
  }
  set box [$bterm getBBox]
  set on [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}]]
  if {![dict get $on $edge]} {
    fail pin/$name "not on the $edge edge"
    continue
  }
  if {[regexp {^iss_\w+\[(\d+)\]$} $name -> bit]} {
    set width [expr {[string match iss_op* $name] ? 46 : ([string match *_tag* $name] ? 8 : 1)}]
    lassign [plan_column_span [expr {$bit / $width}]] from to
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $from || $centre > $to} {
      fail pin/$name "not under queue column [expr {$bit / $width}]"
    }
  }
}

# RESERVED TRACKS
# Every fourth M6 and M7 track from the first track of the die carries an obstruction across the
# die, and no supply shape touches one.
set die [$block getDieArea]
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} { lappend obstructions [box_of $box] }
  }
  set reserved {}
  for {set i 0} {$i < [llength $tracks]} {incr i 4} {
    set track [lindex $tracks $i]
    if {$horizontal && ($track < [$die yMin] || $track > [$die yMax])} continue
    if {!$horizontal && ($track < [$die xMin] || $track > [$die xMax])} continue
    set found 0
    foreach box $obstructions {
      lassign $box x1 y1 x2 y2
      if {$horizontal && $y1 <= $track && $y2 >= $track && $x1 <= [$die xMin] && $x2 >= [$die xMax]} { set found 1; break }
      if {!$horizontal && $x1 <= $track && $x2 >= $track && $y1 <= [$die yMin] && $y2 >= [$die yMax]} { set found 1; break }
    }
    if {!$found} { fail track/$name "reserved track at [um $track] um has no obstruction" }
    lappend reserved $track
  }
  puts "$name: [llength $reserved] reserved tracks"
  set half [expr {[$layer getWidth] / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          lassign [$shape getViaXY] x y
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          if {[$shape getTechLayer] eq $layer && max([$shape getDX], [$shape getDY]) > $micron} {
            fail strap/$name "[$net getName] strap of [um [expr {max([$shape getDX], [$shape getDY])}]] um on $name"
          }
        }
        foreach box $boxes {
          lassign $box box_layer x1 y1 x2 y2
          if {$box_layer ne $layer} continue
          set low [expr {$horizontal ? $y1 : $x1}]
          set high [expr {$horizontal ? $y2 : $x2}]
          foreach track $reserved {
            if {$low < $track + $half && $high > $track - $half} {
              fail track/$name "[$net getName] shape at ([um $x1], [um $y1]) on a reserved track"
            }
          }
        }
      }
    }
  }
}

# ROUTING LAYERS
# Signals on M1 to M7 only, power on the layers above.
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($variable)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
    fail routing/$variable "$::env($variable) is not one of M1 to M7"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail routing/MAX_ROUTING_LAYER "$::env(MAX_ROUTING_LAYER), signals are planned up to M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal && [$bterm getSigType] ni {POWER GROUND}} {
        fail routing/[$bterm getName] "pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# PADDING
# The flow's padding hook must pad every master in use with six or more LEF pins, supply pins
# included, before global placement and before every detailed placement.
set padded_masters {}
rename set_placement_padding real_set_placement_padding
proc set_placement_padding {args} {
  upvar #0 padded_masters padded_masters
  set index [lsearch $args -masters]
  if {$index >= 0 && [lsearch $args -left] >= 0 && [lsearch $args -right] >= 0} {
    lappend padded_masters {*}[lindex $args [expr {$index + 1}]]
  }
  real_set_placement_padding {*}$args
}
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL} {
  if {![info exists ::env($hook)] || ([file tail $::env($hook)] ne "padding.tcl" &&
      ![regexp {source \S*/padding\.tcl} [read [open $::env($hook)]]])} {
    fail padding/$hook "the padding hook is not set"
  }
}
source $::env(FLOW_DIR)/padding.tcl
set used_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [llength [$master getMTerms]] >= 6} {
    dict set used_masters [$master getName] 1
  }
}
foreach name [dict keys $used_masters] {
  if {$name ni $padded_masters} { fail padding/$name "in use with six or more pins and not padded" }
}
puts "padding: [dict size $used_masters] masters in use with six or more pins"

# Once legalised, each padded cell keeps a free site on both sides.
if {$legal} {
  set rows_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] [dict exists $used_masters [[$inst getMaster] getName]] [$inst getName]]
  }
  dict for {y cells} $rows_of {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] x1 x2 padded_left name_left
      lassign [lindex $cells $i] x3 x4 padded_right name_right
      set gap [expr {$x3 - $x2}]
      set need [expr {($padded_left + $padded_right) * $site_width}]
      if {$gap < $need} { fail padding/$name_right "[um $gap] um from $name_left, [um $need] needed" }
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input through scan inputs of flops, the lockup latch and
# the output buffer to its scan output. Sixteen chains, balanced to within one flop, hold every flop,
# and a chain changes clock only through a lockup latch.
proc clock_root {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        if {[$inst findITerm $pin] ne "NULL"} { set next [[$inst findITerm $pin] getNet] ; break }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
# The next stage of a chain, searched through the buffers that repair may have put on a net
proc scan_next {net chain} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end {}] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
      if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
      if {[string match BUF* $master]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return [list none {}]
}

set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set clock ""
  set latch_seen 0
  set reached 0
  for {set step 0} {$step <= $flop_count + 4} {incr step} {
    lassign [scan_next $net $chain] kind inst
    if {$kind eq "end"} { set reached 1 ; break }
    if {$kind eq "none"} break
    if {$kind eq "latch"} {
      set latch_seen 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ne "" && $flop_clock ne $clock && !$latch_seen} {
      fail scan/chain$chain "[$inst getName] on $flop_clock follows a $clock flop without a lockup latch"
    }
    set clock $flop_clock
    set latch_seen 0
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} { fail scan/chain$chain "broken after $length flops" }
  lappend chain_lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {$longest - $shortest > 1} { fail scan/balance "chains of $shortest to $longest flops" }
if {$chained != $flop_count} { fail scan/flops "$chained of $flop_count flops in chains" }
puts "scan: 16 chains of $shortest to $longest flops, $chained of $flop_count flops"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
