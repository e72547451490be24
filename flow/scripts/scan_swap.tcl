set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 910 "the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# each DFFHQN becomes the SDFH of its drive and Vt, enabled by scan_en; the
# scan inputs are stitched after the first global placement
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "no scan flop for $master_name"
  }

  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

utl::info FLW 912 "$swapped flops replaced by scan flops"
