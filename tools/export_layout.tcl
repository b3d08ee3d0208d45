# Export a database as DEF and netlist
read_db $::env(DATABASE)
write_def $::env(DEF)

# Leave out the cells that have no logic, which the equivalence check can't read
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
