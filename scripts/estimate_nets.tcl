# libraries and the stage's database and constraints, as the flow loads them
if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach liberty $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)

# The flow's stages source the level's wire settings inside a procedure
# (load_design), so they are sourced from one here too. A file sourced from
# them then sees the same variables and environment as in the flow.
proc load_wire_settings { } {
  if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) != "" } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}
load_wire_settings

# wires estimated from where the cells stand, routes ignored
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# routed wires of the same database
if { [info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) != "" } {
  write_def $::env(ROUTED_DEF)
}

if { [info exists ::env(ROUTED_SPEF)] && $::env(ROUTED_SPEF) != "" } {
  # The technology LEF leaves the cut layers at zero resistance, so they get
  # the platform's via figures (kilohms in its RC settings) before the
  # extraction, as in the flow's ECO stage.
  set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc_settings] \n] {
    if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
    }
  }
  close $rc_settings

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ROUTED_SPEF)
}
