read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# RESERVED TRACK OBSTRUCTIONS
# The flow keeps every fourth M6 and M7 track free with routing obstructions that run across the
# die. write_abstract_lef writes every obstruction of the block as OBS, which would close exactly
# these tracks to the chip, so they are removed in this session (the database is not saved).
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni {M6 M7}} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across [expr {[$box yMax] - [$box yMin]}]
    set along [list [$box xMin] [$box xMax]]
    set die_span [list [$die xMin] [$die xMax]]
  } else {
    set across [expr {[$box xMax] - [$box xMin]}]
    set along [list [$box yMin] [$box yMax]]
    set die_span [list [$die yMin] [$die yMax]]
  }
  if {$across == [$layer getWidth] && $along eq $die_span} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed reserved track obstructions"

# ABSTRACT
# The default bloat of ten pitches merges shapes across gaps narrower than twenty pitches, which
# closes the reserved tracks once M6 and M7 carry wires. A factor of 0 writes the shapes as they are.
write_abstract_lef -bloat_factor 0 $::env(VIEWS_LEF)

source [file join [file dirname [info script]] view_lef_check.tcl]
