# The slice's clock tree alone, detailed-routed with or without via stacks
#
# Environment: ODB (a slice's 5_1_grt.odb), OUT (folder for the results),
# THREADS, STACKS (1 places the flow's stacks before routing and joins them
# after), STACK_FLIP=0 (no cell mirrored),
# ROUTE_ARGS (optional, more detailed_route options), UPPER_ONLY=1 (also
# removes the leaf nets, so only the nets above them are routed), PREROUTE=1
# (routes the upper nets first with clock_preroute.tcl, then the rest).
set_thread_count $::env(THREADS)
set out $::env(OUT)
set here [file dirname [info script]]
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

set flow [file normalize $here/../../../flow]
set clock_stack_flip [expr {[info exists ::env(STACK_FLIP)] ? $::env(STACK_FLIP) : 1}]
if {$::env(STACKS)} { source $flow/clock_stacks.tcl }

set_routing_layers -signal M2-M6 -clock M5-M6
set preroute [expr {[info exists ::env(PREROUTE)] && $::env(PREROUTE)}]
if {$preroute} {
  set preroute_drc $out/preroute_drc.rpt
  set preroute_args {}
  if {[info exists ::env(PREROUTE_ITERATIONS)]} { set preroute_iterations $::env(PREROUTE_ITERATIONS) }
  source $here/clock_preroute.tcl
  set_routing_layers -signal M2-M6 -clock M5-M6
}
set start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}[expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]
puts "detailed routing: [expr {[clock seconds] - $start}] s"

if {$::env(STACKS) && !$preroute} { source $flow/clock_stacks_join.tcl }
write_db $out/clock_tree.odb
