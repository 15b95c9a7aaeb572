source $::env(FLOW_DIR)/padding.tcl

# TRUNK WIRE MODEL
# The trunk is routed on M6 and M7, so the tree is built with M6 resistance rather than the
# platform's average clock wire, which is more than four times as resistive.
set_wire_rc -clock -layer M6

# REGISTER FILE CLOCKS
# The tree builder would give the 14 register files a macro tree of their own, clocked well ahead
# of the flops. Their clock pins are taken off the clock nets here and hung on the register tree
# once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "Clock pins of [llength $::macro_clock_pins] register file pins taken off the tree"
