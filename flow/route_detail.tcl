# Both levels: detailed routing

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $build/5_1_grt.odb
read_guides $build/route.guide

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex $routing_layers 0] \
  -top_routing_layer [lindex $routing_layers 1] -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/antenna.rpt
write_db $build/5_2_route.odb
