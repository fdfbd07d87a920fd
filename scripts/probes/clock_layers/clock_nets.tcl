# Reserved-layer capacity for the global router, sourced before pin_access

# The floorplan blocks every fourth track of the reserved layer with an
# obstruction, and the global router already takes those tracks off the
# layer. A layer adjustment would take them a second time. On the slice that
# layer is M6, the only horizontal layer in the clock range, and where M6
# runs short the router puts clock segments on M4 without any overflow or
# message. So the reserved layer keeps its full capacity once its tracks are
# blocked.
set reserved_tech_layer [[ord::get_db_tech] findLayer $reserved_layer]
set reserved_obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved_tech_layer} { incr reserved_obstructions }
}
if {$reserved_obstructions > 0} {
  set_global_routing_layer_adjustment $reserved_layer 0
  puts "reserved layer $reserved_layer: $reserved_obstructions blocked tracks, no layer adjustment"
}
