# Netlist of a database for simulation, without fill, decap and tap cells

read_db $::env(FIGURES_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FIGURES_NETLIST)
