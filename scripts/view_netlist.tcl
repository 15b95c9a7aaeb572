read_db $::env(VIEWS_ODB)

# Taps, fillers and decaps carry no logic and have no Verilog model.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*} $::env(VIEWS_NETLIST)
