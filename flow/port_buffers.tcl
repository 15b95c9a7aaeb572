source $::env(FLOW_DIR)/padding.tcl

# OUTPUT BUFFERS AT THEIR PINS
# A timing view counts the driver of a port net but not its wire, and placement had left some output
# buffers far from their pins (scan_out[12] 275 um away, 34 ps later than its view). Each output
# buffer moves onto its pin, so the long wire is inside the block, and detailed placement then takes
# it to the nearest free site.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 921 "[$bterm getName] has [llength $iterms] cell pins on its net, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$buffer getMaster] getName]]} continue
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 922 "[$bterm getName] is driven by [$buffer getName], not a buffer"
  }
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Output buffers moved onto their pins: $moved"
