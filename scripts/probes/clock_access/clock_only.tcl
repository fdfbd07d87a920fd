# Probe of the clock-net rule's pin access: the slice's globally routed
# database with every signal net removed but those of the clock tree (from
# the clock port through tree buffers and clock gates to the register and
# macro clock pins), detailed-routed alone.
#
# Environment: ODB (a slice's 5_1_grt.odb), OUT (folder for the results),
# THREADS; GUIDES (optional) replaces the database's guides by that file,
# restricted to the kept nets; ROW_GRID=1 (optional) sets the detailed
# router's gcell grid to one row (270 DBU) in y, keeping the global
# router's 570 DBU in x. Writes OUT/kept.txt (the kept nets) and
# OUT/clock_only.odb. Run by run.sh.
set_thread_count $::env(THREADS)
set out $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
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
set handle [open $out/kept.txt w]
foreach name [dict keys $clock] { puts $handle $name }
close $handle
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $clock [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "kept [dict size $clock] clock nets, removed $removed signal nets"
set_routing_layers -signal M2-M6 -clock M5-M6
if {[info exists ::env(GUIDES)]} {
  exec python3 [file dirname [info script]]/keep_guides.py $::env(GUIDES) $out/kept.txt $out/kept.guide
  grt::clear_route_guides
  read_guides $out/kept.guide
}
if {[info exists ::env(ROW_GRID)] && $::env(ROW_GRID)} {
  # after read_guides, which sets a grid of its own
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX 0 [expr {[$die xMax] / 570}] 570
  $grid addGridPatternY 0 [expr {[$die yMax] / 270 + 1}] 270
  puts "gcell grid: X [$grid getGridPatternX 0] Y [$grid getGridPatternY 0]"
}
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/clock_only.odb
