source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

# Spread names evenly over span (database units) along edge, each pin on a track of its layer.
proc place_group {names edge span} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set pin_depth [plan_um 0.192]
  lassign $span from to
  if {$edge in {north south}} {
    set layer [$tech findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set layer [$tech findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]
  set count [llength $names]
  set step [expr {(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 10 "$count pins do not fit on the $edge edge between [ord::dbu_to_microns $from] and [ord::dbu_to_microns $to] um"
  }
  set start [expr {$first + (($from + $step / 2 - $first) / $pitch) * $pitch}]
  set width [$layer getWidth]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 11 "Port $name not found" }
    set along [ord::dbu_to_microns [expr {$start + $index * $step}]]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along 0] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      west { set location [list 0 $along] }
    }
    if {$edge in {north south}} {
      set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $pin_depth]]
    } else {
      set size [list [ord::dbu_to_microns $pin_depth] [ord::dbu_to_microns $width]]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} { lappend bits $bit }
  }
  set names {}
  foreach bit [lsort -integer $bits] { lappend names "$name\[$bit\]" }
  if {![llength $names] && [[ord::get_db_block] findBTerm $name] ne "NULL"} { lappend names $name }
  return $names
}

lassign [plan_core] core_left core_bottom core_right core_top
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set gap [plan_um 2.0]

# NORTH: DISPATCH
set dispatch_fields {
  disp_valid 1 disp_queue 3 disp_dst_valid 1 disp_dst_tag 8 disp_src1_valid 1 disp_src1_tag 8
  disp_src2_valid 1 disp_src2_tag 8 disp_op 46 disp_pc_valid 1 disp_pc_index 12
}
for {set slot 0} {$slot < $::plan_slots} {incr slot} {
  set names {}
  foreach {field width} $dispatch_fields { lappend names {*}[plan_field_bits $field $width $slot] }
  lassign [plan_slot_span $slot] from to
  place_group $names north [list [expr {$from + $gap}] [expr {$to - $gap}]]
}
set names [concat clk rst_n disp_ready [bus_bits disp_credit]]
place_group $names north [list [expr {$centre_x - $gap}] [expr {$centre_x + $gap}]]

# SOUTH: ISSUE PORTS AND WRITEBACK TAGS
set issue_fields {
  iss_valid 1 iss_dst_valid 1 iss_dst_tag 8 iss_src1_valid 1 iss_src1_tag 8
  iss_src2_valid 1 iss_src2_tag 8 iss_op 46
}
set writeback_span [list [expr {$centre_x - $gap}] [expr {$centre_x + $gap}]]
for {set port 0} {$port < 6} {incr port} {
  set names {}
  foreach {field width} $issue_fields { lappend names {*}[plan_field_bits $field $width $port] }
  lassign [plan_column_span $port] from to
  set to [expr {$to - [plan_um 8.5]}]
  if {$from < [lindex $writeback_span 1] && $to > [lindex $writeback_span 0]} {
    set to [expr {min($to, [lindex $writeback_span 0])}]
  }
  place_group $names south [list $from $to]
}
place_group [concat [bus_bits wb_valid] [bus_bits wb_tag]] south $writeback_span

# EAST: LOAD/STORE UNIT
# The cancels enter at the middle of the edge, the shortest way to every queue column.
set lsu_fields {
  lsu_valid 1 lsu_dst_valid 1 lsu_dst_tag 8 lsu_src1_valid 1 lsu_src1_tag 8
  lsu_src2_valid 1 lsu_src2_tag 8 lsu_op 46
}
set height [expr {$core_top - $core_bottom}]
for {set pipe 0} {$pipe < 2} {incr pipe} {
  set names {}
  foreach {field width} $lsu_fields { lappend names {*}[plan_field_bits $field $width $pipe] }
  set from [expr {$core_bottom + $pipe * $height / 4}]
  place_group $names east [list $from [expr {$from + $height / 4}]]
}
place_group [bus_bits lsu_cancel] east [list [expr {$centre_y - $gap}] [expr {$centre_y + $gap}]]

# WEST: AXI4-LITE, CLOCK AND RESET OF ITS DOMAIN, SCAN
set axi_ports {}
foreach bterm [$block getBTerms] {
  set name [regsub {\[\d+\]$} [$bterm getName] {}]
  if {[string match axi_* $name] && $name ni $axi_ports} { lappend axi_ports $name }
}
set names [concat aclk aresetn]
foreach port [lsort $axi_ports] { lappend names {*}[bus_bits $port] }
place_group $names west [list [expr {$core_bottom + $height * 3 / 10}] [expr {$core_bottom + $height * 7 / 10}]]
place_group [concat scan_en [bus_bits scan_in]] west [list [expr {$core_top - $height / 4}] $core_top]
place_group [bus_bits scan_out] west [list $core_bottom [expr {$core_bottom + $height / 4}]]
