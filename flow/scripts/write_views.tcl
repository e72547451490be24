source $::env(SCRIPTS_DIR)/load.tcl

# A driving cell on the ports would be counted into every arc of the
# timing view, so the views are written from constraints without them.
set constraints [open $::env(RESULTS_DIR)/6_final.sdc]
set view_constraints [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read $constraints] \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $view_constraints $line
  }
}
close $constraints
close $view_constraints

load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the top's tree brings the clock to the pin, so no source latency goes
# into the arcs
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that each view has its own corner's delays
set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
