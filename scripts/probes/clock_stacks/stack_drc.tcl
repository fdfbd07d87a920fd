# The router's own rule check on the clock stacks alone, before any routing

# Reads a level's globally routed database, places the stacks with the
# script in STACKS, turns them into wiring at once (the join then reports
# every stack as not reached, which is expected here) and runs the
# detailed router's checker over the die. With no signal routing in place,
# every marker lies between stacks or between a stack and the supply.
source [file dirname [info script]]/../../../flow/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $build/5_1_grt.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
source $::env(STACKS)
catch { source $root/flow/clock_stacks_join.tcl } message
puts "join: $message"

set block [ord::get_db_block]
set die [$block getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(OUT) -marker_name stacks
puts "stack markers: [[$block findMarkerCategory stacks] getMarkerCount]"
