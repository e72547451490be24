# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps for the top's own cells, an M6 and M7 mesh over the
# whole die, supply pins on M7. The M6 straps stay sparse here because the
# north strip carries most of the buses on M2, M4 and M6.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays between M6 and M7 break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: dense M6 straps drop onto each partition's M5 supply pins,
# so that below its northern 32 um no current runs more than 0.9 um along
# the partition's own M5. That band keeps the strip's 10.8 um pitch,
# because the buses that the north strip cannot take run there.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getMaster]
  }
}
set bus_band 32.0
foreach master [lsort -unique $partitions] {
  set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
  set dense_straps [expr {int(($height - $bus_band - 1.0) / 1.8)}]
  set name [$master getName]
  define_pdn_grid -name $name -macro -cells $name -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 1.0 -number_of_straps $dense_straps
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [expr {1.0 + $dense_straps * 1.8}]
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
}
