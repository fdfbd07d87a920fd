# Views of a level for the one above: abstract LEF and a timing model for
# one corner, from the routed level and its extracted parasitics. An early
# view for trials can be written from the clock tree database instead, with
# placement parasitics (VIEW_SOURCE).

source [file dirname [info script]]/$::env(LEVEL).tcl
set flow_corners [list $::env(VIEW_CORNER)]
source $root/flow/kit.tcl
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SOURCE)]} {
  read_db $::env(VIEW_SOURCE)
  set_wire_estimates
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_db $build/final.odb
  read_sdc $build/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
}

write_timing_model -scene $::env(VIEW_CORNER) $build/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef

  # the mean register latency behind the clock pin, which the top's tree
  # must match
  set latency [open $build/${design}_latency.txt w]
  puts $latency [format %.1f [mean_clock_arrival clk slow]]
  close $latency
}
