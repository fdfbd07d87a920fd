# Upper clock nets routed on their own, on M5 and M6, before the rest

# The stacks must be in place (clock_stacks.tcl). Every other net is made
# special for this pass, so that the router leaves it alone, and the router
# keeps to M5 and M6, where the stacks end. Once joined, the clock nets hold
# their wiring, and the main routing treats them as routed.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[lsearch -exact $upper_nets $net] >= 0} { continue }
  lappend held $net
}

# The router reads the guides of special nets too, and would find those
# below M5 out of range, so they are kept aside for this pass.
set kept_guides {}
foreach net $held {
  $net setSpecial
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
}
puts "clock preroute: [llength $upper_nets] upper clock nets, [llength $held] nets held back with [llength $kept_guides] guides"

# The caller sets its own routing layers again afterwards.
set_routing_layers -signal M5-M6 -clock M5-M6
set start [clock seconds]
if {![info exists preroute_iterations]} { set preroute_iterations 64 }
detailed_route -output_drc $preroute_drc -droute_end_iter $preroute_iterations -verbose 1 {*}$preroute_args
puts "clock preroute: [expr {[clock seconds] - $start}] s"
source [file dirname [info script]]/../../../flow/clock_stacks_join.tcl

foreach net $held { $net clearSpecial }
foreach entry $kept_guides {
  lassign $entry net guide_layer via_layer x1 y1 x2 y2 congested
  odb::dbGuide_create $net $guide_layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
}
