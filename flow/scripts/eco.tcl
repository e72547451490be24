# ECO on the routed database: the last port buffers, slew and load limits,
# setup and hold on the extracted wires; only the cells it adds or changes
# move, and only their nets are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# wires as routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# A net that keeps the name of a port it no longer reaches reads as that
# port in the DEF; the scan outputs leave such nets on their old ties when
# the chains are stitched, so these nets are named anew.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if { $namesake != "NULL" && [lsearch [$namesake getBTerms] $bterm] < 0 } {
    set new_name unported_[string map {[ _ ] {}} [$bterm getName]]
    utl::info FLW 961 "net [$namesake getName] reaches no port of its name, named $new_name"
    $namesake rename $new_name
  }
}

# An output port that a register or gate drives straight gets a buffer of
# its own, as the placement's port buffers give the others. The scan
# outputs are such ports, since the chains are stitched after those
# buffers were made.
set port_buffer [lindex $::env(BUFFER_PORTS_ARGS) end]
set buffered 0
foreach port [get_ports -filter "direction == output"] {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if { [get_property $pin direction] == "output" } {
      set driver $pin
    }
  }
  if { $driver == "" || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 960 "$buffered output ports buffered"

# So does an input port that reaches a gate or a register with no buffer
# between, as the reset port does where it meets its synchronizer's reset
# pins. Clock ports keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  if { [lsearch -exact $clock_ports [get_full_name $port]] >= 0 } {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  set unbuffered 0
  foreach pin $loads {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set unbuffered 1
    }
  }
  if { !$unbuffered } {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 962 "$buffered input ports buffered"

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
