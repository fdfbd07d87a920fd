# Both levels: swap the flops for scan flops

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/scan_insert.tcl
read_db $build/2_2_power.odb

set swapped [swap_scan_flops [ord::get_db_block]]
puts "scan flops: $swapped"
global_connect

write_db $build/2_3_scan.odb
