# PLACEMENT PADDING
# One site on each side of every cell with six or more pins in its LEF, supply pins included.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} continue
    if {[llength [$master getMTerms]] >= 6} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Placement padding of one site on [llength $padded] masters"
