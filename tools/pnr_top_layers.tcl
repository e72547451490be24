# laypnr: routing layers of the top's long nets and of its clock trunk,
# which the global and detailed router and the repairs keep to and nets
# behind new buffers take over
proc hold_nets_to_layers { nets layers } {
  if { [llength $nets] > 0 } {
    set_net_routing -layers $layers [get_nets $nets]
  }
}
