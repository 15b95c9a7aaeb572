# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# The M5 straps and the M8 straps centre midway between two reserved M7 and M6 tracks, so that the
# via stacks between them leave the reserved tracks open. Both pitches are multiples of the reserved spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc gap_offset {layer_name core_edge width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set reserved [expr {4 * $pitch}]
  set centre [expr {$first + 2 * $pitch}]
  while {$centre - $width / 2 < $core_edge} {
    set centre [expr {$centre + $reserved}]
  }
  return [expr {double($centre - $core_edge) / [$block getDbUnitsPerMicron]}]
}

set tie_width 0.12
set tie_step 2.304
set m5_offset [gap_offset M7 [$core xMin] [expr {round($tie_width * $micron)}]]
set m8_offset [gap_offset M6 [$core yMin] [expr {round($tie_width * $micron)}]]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $tie_width -pitch [expr {2 * $tie_step}] \
  -spacing [expr {$tie_step - $tie_width}] -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $tie_width -pitch [expr {2 * $tie_step}] \
  -spacing [expr {$tie_step - $tie_width}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 9.216 -spacing 3.408 -offset 1.0 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M4 supply stripes of each register file meet the M5 straps of the core grid.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
