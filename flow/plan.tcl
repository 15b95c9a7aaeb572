# FLOORPLAN GEOMETRY
# Dispatch slots take equal bands from west to east, queue columns share the width east of the
# configuration strip, in port order. All values are in database units.
set ::plan_slots 6
set ::plan_queues 8

proc plan_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc plan_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_slot_span {slot} {
  lassign [plan_core] left bottom right top
  set band [expr {double($right - $left) / $::plan_slots}]
  return [list [expr {round($left + $slot * $band)}] [expr {round($left + ($slot + 1) * $band)}]]
}

# The configuration strip at the west edge takes a sixteenth of the width.
proc plan_column_span {queue} {
  lassign [plan_core] left bottom right top
  set start [expr {$left + ($right - $left) / 16.0}]
  set column [expr {($right - $start) / $::plan_queues}]
  return [list [expr {round($start + $queue * $column)}] [expr {round($start + ($queue + 1) * $column)}]]
}

# Bits of a port bus that belong to one slot or issue port, by width per slot.
proc plan_field_bits {name width index} {
  set bits {}
  for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
