# netlist for simulation and power, without fill and taps, as the routed stage writes it
read_db $::env(NETLIST_DATABASE)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST_OUT)
