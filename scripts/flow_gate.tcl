set platform $::env(FLOW_HOME)/platforms/asap7
foreach corner {SS} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(ODB)
puts "GATE reading $::env(SDC)"
read_sdc $::env(SDC)

# UNCONSTRAINED ENDPOINTS AND CLOCKING
# check_setup prints a warning line for each class of problem, which the wrapper counts.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# MACROS
set block [[[ord::get_db] getChip] getBlock]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "GATE FAIL macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
# Global placement leaves standard cells off the rows, so only macros are held to the rules here.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE FAIL macro [$inst getName] outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "GATE FAIL macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $message
    puts "GATE FAIL supply $net"
  }
}
puts "GATE DONE"
