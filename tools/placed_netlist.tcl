read_db $::env(PLACED_DB)

# cells without a function have no Liberty view for the equivalence check
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
write_def $::env(PLACED_DEF)
