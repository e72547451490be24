# Global routing resources of the top. M2 to M5 lose a quarter of their
# tracks to pin access and vias, as the platform sets for every layer. Over
# the partitions the top has only M6 and M7, whose wires run straight over
# the whole width of a partition with no pin beneath them, so these two
# keep more of their tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.10

# In the north strip the horizontal M2 and M4 tracks also serve the pins of
# the repeaters, port buffers and the writeback group that stand there, so
# the strip keeps half of them. With a quarter taken, global routing put
# the wires between the hub and banks 2 and 3 into the strip over the
# codec's west end, and detailed routing left 6,300 violations there, most
# on M2 and M4, where M6 over the codec had room.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set partitions_top [expr { max($partitions_top, [[$inst getBBox] yMax]) }]
  }
}
set die [$block getDieArea]
set strip [list [expr { [$die xMin] / double($units) }] [expr { $partitions_top / double($units) }] \
  [expr { [$die xMax] / double($units) }] [expr { [$die yMax] / double($units) }]]
foreach layer {M2 M4} {
  set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.5
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
