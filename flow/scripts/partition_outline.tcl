# partition outline: a core PARTITION_HEIGHT tall, PARTITION_WIDTH wide
# where the level fixes its width (the top's floorplan and the partition's
# abstract are built on it), else as wide as the netlist, its scan flops and
# its memories need to fill START_UTILIZATION of it
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Each DFFHQN becomes the SDFH of its drive after the floorplan, so the
# outline is sized for the scan flops.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
}

foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($units) }]
set row_height [expr { [$site getHeight] / double($units) }]
set margin $::env(CORE_MARGIN)

# whole rows under the partition height, whole sites across
set rows [expr { int(($::env(PARTITION_HEIGHT) - 2 * $margin) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { $area / ($::env(START_UTILIZATION) / 100.0) / $core_height }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

if { [info exists ::env(PARTITION_WIDTH)] && $::env(PARTITION_WIDTH) != "" } {
  set fixed_width [expr { $::env(PARTITION_WIDTH) - 2 * $margin }]
  set sites [expr { $fixed_width / $site_width }]
  if { abs($sites - round($sites)) > 1e-6 } {
    utl::error FLW 941 "PARTITION_WIDTH $::env(PARTITION_WIDTH) leaves a core of $fixed_width um, not whole sites of $site_width um"
  }
  set utilization [expr { 100.0 * $area / ($fixed_width * $core_height) }]
  # a fixed outline may run fuller than the sizing target by one point at most
  if { $utilization > $::env(START_UTILIZATION) + 1.0 } {
    utl::error FLW 942 [format "cells and memories %.0f um2 fill %.2f%% of the fixed core, over %s%% + 1" \
      $area $utilization $::env(START_UTILIZATION)]
  }
  set core_width $fixed_width
}

set die_width [expr { $core_width + 2 * $margin }]
set core_east [expr { $margin + $core_width }]
set core_north [expr { $margin + $core_height }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $::env(PARTITION_HEIGHT)]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_east $core_north]
utl::info FLW 940 [format "cells and memories %.0f um2 with scan, core %.3f x %.2f um at %.2f%%, die %s" \
  $area $core_width $core_height [expr { 100.0 * $area / ($core_width * $core_height) }] $::env(DIE_AREA)]
