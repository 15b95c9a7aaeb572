# SCAN FLOP REPLACEMENT
# Every DFFHQN becomes the SDFH of the same drive, which has the same QN function with SE low.
# The masters differ in pin count, so each flop is created anew under its own name and the old one
# removed. The scan inputs are stitched after global placement, when the flops have locations.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en net not found"
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master_name -> drive]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]

  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set pin_nets {}
  foreach pin {CLK D QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $pin_nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  utl::error FLW 902 "$plain flops without a scan twin remain"
}
puts "Scan replacement: $replaced flops now SDFH"
