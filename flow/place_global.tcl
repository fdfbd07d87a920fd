# Both levels: global placement

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/2_3_scan.odb
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

pad_cells $block $padding_pin_count
global_placement -timing_driven -routability_driven -density $place_density
write_db $build/3_1_global.odb
