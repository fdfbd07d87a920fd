# Both levels: global routing, with repair on its parasitics

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/4_1_cts.odb
set_wire_estimates
set ::clock_tree_built 1
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use_cells
if {[info exists hold_cells]} { unset_dont_use $hold_cells }

# Clock nets take M5 and up only; the lower layers carry their pin access.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_placed_timing routed

# repair on the routed parasitics, each followed by an incremental route
pad_cells $block $padding_pin_count
repair_design {*}[repair_design_options]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_placed_timing repaired
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_guides $build/route.guide
write_db $build/5_1_grt.odb
