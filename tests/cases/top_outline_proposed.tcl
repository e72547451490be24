# the top's floorplan on the outline proposed before the freeze, 743.85 x
# 176.58 um (4.21:1), which the floorplan check must fail
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect 0 0 [expr { round(743.85 * $units) }] [expr { round(176.58 * $units) }]]

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/2_floorplan.odb
file copy -force $::env(RESULTS_DIR)/2_floorplan.sdc $::env(CASE_DIR)/2_floorplan.sdc
