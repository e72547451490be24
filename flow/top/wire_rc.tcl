source $::env(PLATFORM_DIR)/setRC.tcl

# The partitions close M1 to M5 over most of the die, so the top's long
# wires run on M6 and M7; their values replace the platform's average.
set_wire_rc -signal -layers {M6 M7}

# clock wires as on M5, near a third of the platform's average
set_wire_rc -clock -layer M5
