# Both levels: repair on the routed wires' extracted parasitics, then an
# incremental route of what the repair changed

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/5_2_route.odb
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

# The extracted wires for every net, read for each corner. The placement
# estimate underneath serves the nets that the repair changes.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_routed.spef
}
report_placed_timing extracted

# what each cell and net is before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
report_placed_timing repaired

# Only new and resized cells are legalized; every other cell is locked
# where it was routed, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
pad_cells $block $padding_pin_count
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Every net whose pins changed, or that meets a new or resized cell, loses
# its wires and is routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [[$inst getMaster] getName]} {
        set reroute 1
      }
    }
  }
  if {$reroute} { lappend changed $net }
}

# The detailed router looks for access to every pin of a cell that a
# rerouted net meets, and stopped with DRT-1231 on a scan enable pin whose
# net kept its wires beside it. So every net of such a cell is routed again.
set touched [dict create]
foreach net $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { dict set touched $inst 1 }
  }
}
foreach inst [dict keys $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend changed $net }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [llength $changed] nets to route again"
global_connect

# Guides for the nets without wires only. The incremental global router
# needs the session's own global routes, which a routed database does not
# hold (GRT-0703), and the global router skips nets that have wires. The
# detailed router reroutes every net that has guides, so the nets that keep
# their wires lose theirs.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { $net clearGuides }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/congestion_eco.rpt

detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/eco_antenna.rpt

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_final.spef
}
report_placed_timing rerouted
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_db $build/5_3_eco.odb
