# Both levels: repair and legalization of the stitched placement

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/3_2_stitched.odb
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

puts "tie cells split: [split_tie_nets $block] kinds"

puts "port buffers added: [buffer_ports_left $block $port_buffer_cell]"

estimate_parasitics -placement
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin 0
global_connect
report_placed_timing repaired

pad_cells $block $padding_pin_count
detailed_placement
check_placement -verbose
check_macros $block
check_supplies $block

# From here on the functional mode as signed off, scan enable held low.
set_case_analysis 0 [get_ports scan_en]
check_constrained

estimate_parasitics -placement
report_placed_timing placed
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_db $build/3_3_place.odb
