source $::env(PLATFORM_DIR)/setRC.tcl

# The partitions close M1 to M5 over most of the die, so the top's long
# wires run in the north strip and over the partitions. Routed, its nets
# longer than 60 um ran 19% on M2, 24% on M4 and 36% on M6 (the rest on the
# vertical layers), about 22 ohm and 0.176 fF a micron, near twice the
# resistance of M6 and M7 alone, which the estimate took before (record Top
# closure runs, run C4).
set_wire_rc -signal -resistance 2.20E-02 -capacitance 1.76E-01

# clock wires as on M5, near a third of the platform's average
set_wire_rc -clock -layer M5
