# netlist of a saved stage for simulation, without the cells that carry no logic
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
