# The slice's clock tree alone (all other signal nets removed), with the
# flow's via stacks, detailed-routed on a fixed thread count
#
# Environment: ODB (a slice's 5_1_grt.odb), OUT (folder for the results),
# THREADS, FIX (optional Tcl file sourced after the stacks are placed and
# before detailed routing), UNFIX (optional Tcl file sourced after routing,
# before the stacks are joined), ROUTE_ARGS (optional, more detailed_route
# options), FLOW_DIR (optional, the folder of clock_stacks.tcl and
# clock_stacks_join.tcl, the repository's flow/ by default), UPPER_ONLY=1 (the leaf nets are removed too, so that only the
# upper clock nets are routed).
foreach name {ODB OUT THREADS} {
  if {![info exists ::env($name)]} { error "set ODB, OUT and THREADS" }
}
set_thread_count $::env(THREADS)
set out $::env(OUT)
set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../../..]
read_db $::env(ODB)
set block [ord::get_db_block]

# A leaf net drives only register and macro clock pins
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {!([$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]]))} { return 0 }
  }
  return 1
}

# keep the nets of the tree, from the clock port down to the flop clock pins
set bterm [$block findBTerm clk]
set queue [list [$bterm getNet]]
set clock [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]; set queue [lrange $queue 1 end]
  if {[dict exists $clock [$net getName]]} continue
  dict set clock [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]; set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} continue
    foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] } }
  }
}
set upper_only [expr {[info exists ::env(UPPER_ONLY)] && $::env(UPPER_ONLY)}]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $clock [$net getName]] && !($upper_only && [is_leaf $net])} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "kept [dict size $clock] clock nets, removed $removed signal nets"

set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "$root/flow"}]
source $flow_dir/clock_stacks.tcl
set_routing_layers -signal M2-M6 -clock M5-M6
if {[info exists ::env(FIX)] && $::env(FIX) ne ""} { source $::env(FIX) }
set start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}[expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]
puts "detailed routing: [expr {[clock seconds] - $start}] s"
if {[info exists ::env(UNFIX)] && $::env(UNFIX) ne ""} { source $::env(UNFIX) }
source $flow_dir/clock_stacks_join.tcl
write_db $out/clock_tree.odb
