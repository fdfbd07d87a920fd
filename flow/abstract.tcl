# Slice views for the top: abstract LEF and a timing model for one corner

source [file dirname [info script]]/$::env(LEVEL).tcl
set flow_corners [list $::env(VIEW_CORNER)]
source $root/flow/kit.tcl
read_db $build/3_3_place.odb
set_wire_estimates
read_sdc $build/views.sdc
estimate_parasitics -placement

write_timing_model -scene $::env(VIEW_CORNER) $build/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
