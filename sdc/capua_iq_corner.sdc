# REGISTER FILE HOLD CHECKS
# Read after the mode's constraints in every session that times one corner alone. The kit's own flop
# needs about 1.48 times its TT hold time at SS, so the register files' 50 ps hold check takes the
# slow delay figure there and becomes 75.5 ps. At FF and TT it stays at 50 ps, since a derate that
# eases a check is not accepted. OpenSTA derates every loaded corner alike, so the flow, which loads
# SS and FF together, leaves this file out and its hold buffers are sized for 50 ps.
switch $::SIGNOFF_ROLE {
  slow {
    set_timing_derate -cell_check -early 1.510 [get_lib_cells */fakeregfile*]
  }
  fast -
  typical {}
  default {
    error "no register file hold derate for the $::SIGNOFF_ROLE corner"
  }
}
