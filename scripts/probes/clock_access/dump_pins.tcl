# Probe: the upper clock nets (those the clock-net rule judges) and each of
# their instance pins: net, instance outline, pin box, in DBU. Environment:
# ODB, OUT (the file written). Run by run.sh.
read_db $::env(ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
set queue [list [$bterm getNet]]
set seen [dict create]
set out [open $::env(OUT) w]
while {[llength $queue]} {
  set net [lindex $queue 0]; set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]; set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} continue
    set leaf 0
    foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] } }
  }
  if {$leaf} continue
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    set p [$iterm getBBox]
    puts $out "[$net getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$p xMin] [$p yMin] [$p xMax] [$p yMax]"
  }
}
close $out
