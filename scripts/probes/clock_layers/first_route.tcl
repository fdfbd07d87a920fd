# The slice's global-routing stage up to its first global route
# Environment: LEVEL, ODB (a 4_1_cts.odb), OUT (database written),
# M6_ADJUSTMENT (optional, in place of the flow's: 0.25 was release 1.3's)

source [file dirname [info script]]/../../../flow/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $::env(ODB)
set_wire_estimates
set ::clock_tree_built 1
read_sdc_strictly [dict get $sdc_files func]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use_cells
if {[info exists hold_cells]} { unset_dont_use $hold_cells }

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(M6_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file [file rootname $::env(OUT)].congestion.rpt -verbose
write_db $::env(OUT)
