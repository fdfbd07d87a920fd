# Both levels: clock tree, then timing repair against the propagated clock

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/3_3_place.odb
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
if {[info exists hold_cells]} { unset_dont_use $hold_cells }

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave the
# clock net here and join the register tree once it is built.
# Placement repair may have buffered the clock net as a long wire. Those
# buffers go, so that the tree starts at the pin.
set clock_net [[$block findBTerm clk] getNet]
set placement_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend placement_buffers [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend nets [$output getNet] }
    }
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "placement buffers removed from the clock net: [llength $placement_buffers]"

# The engine's slices leave it too: they get a trunk of their own below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
set block_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend block_clocks $iterm
  } else {
    lappend macro_clocks $iterm
  }
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clocks], hardened blocks: [llength $block_clocks]"

# the level's own tree
source $root/flow/${design}_clock.tcl

if {[info exists scan_restitch] && $scan_restitch} {
  source [file dirname [info script]]/scan_insert.tcl
  # this level's own chains come first; at the top the others feed the slices
  set chains 0
  while {[set bterm [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set head [$bterm getNet]
    set loads [$head getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {![llength [lsearch -all -glob [lmap iterm [$head getITerms] { [[$iterm getInst] getMaster] getName }] SDFH*]]} break
    incr chains
  }
  lassign [restitch_scan_chains $block $chains $scan_order] lengths crossings removed
  puts "scan chains by leaf: $chains, lengths $lengths, $crossings changes of leaf, $removed buffers removed"
}

# From here the port budgets follow the tree's mean register latency.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_placed_timing tree
write_db $build/4_0_tree.odb
if {[info exists ::env(TREE_ONLY)]} { exit }

repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_placed_timing repaired

pad_cells $block $padding_pin_count
detailed_placement
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_placed_timing placed
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_db $build/4_1_cts.odb
