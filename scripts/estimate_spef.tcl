foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PLACED_DB)

# the platform's average layer values, since placement has no wires yet
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
