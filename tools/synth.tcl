lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# slow corner libraries, RVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# cells
# Scan insertion swaps each flop for its scan twin, so flops without one are barred, and the
# registers stay RVT. DFFASRHQNx1 stays usable: the reset synchronizers need its clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL}

# sources
set blackboxes {}
foreach box $boxes {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$sources

# registers
# Sign-off compares the netlist with the RTL register by register, so constant and equal
# registers are kept rather than dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
read_sdc -read_dir /opt/signoff $sdc

# clock gates, kept also where always enabled
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$top.v
