read_db $::env(ABSTRACT_DB)

# every layer that the block uses is closed over the whole die, so a chip
# reaches the pins only from the die's edge and the M7 supply straps from M8
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
