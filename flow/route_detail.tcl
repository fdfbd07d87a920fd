# Both levels: detailed routing along the guides that the database holds

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $build/5_1_grt.odb
if {![grt::have_routes]} { error "$build/5_1_grt.odb holds no global routes" }

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/antenna.rpt
write_db $build/5_2_route.odb
