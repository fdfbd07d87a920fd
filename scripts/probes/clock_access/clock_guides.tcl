# Probe: global routes of the slice's clock tree alone, with every net held
# to M5 and M6 (with the project's '-clock M5-M6' alone, the global router
# still runs about 50 upper clock nets partly on M4). Environment: ODB (a
# slice's 5_1_grt.odb), KEPT (the nets that clock_only.tcl kept), OUT,
# THREADS. Writes OUT/clock56.guide. Run by run.sh.
set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set keep [dict create]
foreach name [split [string trim [read [open $::env(KEPT)]]] "\n"] { dict set keep $name 1 }
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $keep [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "removed $removed"
set_routing_layers -signal M5-M6 -clock M5-M6
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.25} { set_global_routing_layer_adjustment $layer $adjustment }
grt::clear_route_guides
global_route -congestion_iterations 50 -verbose
write_guides $::env(OUT)/clock56.guide
