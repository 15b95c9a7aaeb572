# RESERVED TRACKS
# Every fourth M6 and M7 track, counted from the first track of the die, is kept free for chip routing.
# The obstructions span the die, margins included, and go in before the power grid so that no via
# stack can land on them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set count 0
  for {set i 0} {$i < [llength $tracks]} {incr i 4} {
    set track [lindex $tracks $i]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$track < [$die yMin] || $track > [$die yMax]} continue
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    } else {
      if {$track < [$die xMin] || $track > [$die xMax]} continue
      odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
    }
    incr count
  }
  puts "Reserved $count $name tracks"
}
