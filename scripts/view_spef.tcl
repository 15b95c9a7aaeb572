# Timing groups from output ports in the kit's libraries
suppress_message STA 1212

foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed && $::env(VIEWS_PARASITICS) ne "estimate"} {
  error "$::env(VIEWS_ODB) has no routing to extract (VIEWS_PARASITICS=estimate serves for trials only)"
}

if {$routed} {
  # EXTRACTION
  # The kit's rules hold a single process corner, so both corners get the same resistance and
  # capacitance, and only the cell libraries differ between the slow and fast views.
  define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
} else {
  # PLACEMENT ESTIMATE
  # For trying out the views on a database without routing, never for hand-off. The constraints
  # are read so that the clock nets get the clock wire resistance.
  puts "Warning: parasitics estimated from placement, not fit for hand-off"
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  unset -nocomplain ::env(SCAN_SHIFT_TIMED)
  source $::env(VIEWS_FUNC_SDC)
  estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
}

if {![file exists $::env(VIEWS_SPEF)]} {
  error "No parasitics written for $::env(VIEWS_ODB)"
}
