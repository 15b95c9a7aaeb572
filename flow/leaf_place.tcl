# CLOCK LEAVES ACROSS A REGISTER FILE
# The tree builder places the buffers of a gated net at the branch points of an H-tree drawn over
# the box of all its sinks, so a leaf buffer can stand on the far side of a register file from its
# flops. The estimate takes that wire straight, the router takes it round the macro: in the fourth
# full pass one such leaf drove 13 flops 34 um away across the centre predictor pair, and those
# flops were the latest port registers (72.2 ps from the mean) with 190 ps of clock pin slew.
# A flop leaf whose sinks lie on both sides of a register file is split in two, with a copy of its
# buffer fed from the same net, and a flop leaf buffer with a register file between it and the
# centre of its flops moves to that centre. Other leaves stay where the builder put them: moving
# every far leaf to its flops put the long wires on the upper levels, and in a trial the latest
# arrival rose from 469.7 to 572.3 ps.

# A copy of a tree buffer fed from the same net, driving a new clock net
proc ::copy_buffer {buffer name net_name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $output
  return $copy
}

proc ::leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match SDFH* [$master getName]] && ![string match DLL* [$master getName]]} { return {} }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  return $sinks
}

proc ::leaf_centre {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  return [list $x $y]
}

proc ::segment_crosses {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  if {$y0 == $y1} {
    return [expr {$y0 > $bottom && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left}]
  }
  return [expr {$x0 > $left && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
}

# Both L-shaped connections between two points cross one of the boxes
proc ::macro_between {x0 y0 x1 y1 boxes} {
  set first 0
  set second 0
  foreach box $boxes {
    if {[::segment_crosses $x0 $y0 $x1 $y0 $box] || [::segment_crosses $x1 $y0 $x1 $y1 $box]} {
      set first 1
    }
    if {[::segment_crosses $x0 $y0 $x0 $y1 $box] || [::segment_crosses $x0 $y1 $x1 $y1 $box]} {
      set second 1
    }
  }
  return [expr {$first && $second}]
}

# Sinks sorted along the longer side of their box, and the index of the first sink past the widest
# gap that a register file fills, or 0
proc ::leaf_split_index {sinks boxes} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set best_gap 0
  set best_index 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap <= $best_gap} continue
    lassign [lindex $sorted [expr {$i - 1}]] x0 y0
    lassign [lindex $sorted $i] x1 y1
    if {![::macro_between $x0 $y0 $x1 $y1 $boxes]} continue
    set best_gap $gap
    set best_index $i
  }
  return [list $best_index $sorted]
}

proc ::place_leaf_buffers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [::leaf_sinks $net]] > 0} { lappend leaves $net }
  }

  # SPLIT
  set splits 0
  foreach net $leaves {
    set sinks [::leaf_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [::leaf_split_index $sinks $boxes] index sorted
    if {$index == 0} continue
    set buffer [[$net getFirstOutput] getInst]
    set copy [::copy_buffer $buffer leaf_split_buffer_$splits leaf_split_$splits]
    set output [[$copy findITerm Y] getNet]
    foreach sink [lrange $sorted $index end] { [lindex $sink 2] connect $output }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    lappend leaves $output
    incr splits
  }

  # MOVE
  set moved 0
  foreach net $leaves {
    set sinks [::leaf_sinks $net]
    set buffer [[$net getFirstOutput] getInst]
    lassign [::leaf_centre $sinks] x y
    lassign [[$net getFirstOutput] getAvgXY] found buffer_x buffer_y
    if {![::macro_between $buffer_x $buffer_y $x $y $boxes]} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "Clock leaves across a register file: $splits split, $moved buffers moved to their flops"
}
