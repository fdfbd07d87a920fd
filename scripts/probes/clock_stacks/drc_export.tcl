# DEF of a routed level, and the in-cell shapes below M5 of the upper clock
# nets in a window (the stacks, and the router's own access where a pin has
# none)
read_db $::env(ODB)
set block [ord::get_db_block]
write_def $::env(OUT)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(WINDOW) wx1 wy1 wx2 wy2
foreach name {wx1 wy1 wx2 wy2} { set $name [expr {round([set $name] * $dbu)}] }

set bterm [$block findBTerm clk]
set judged {}
set queue [list [$bterm getNet]]
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} { continue }
    set leaf 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {!$leaf} { lappend judged $net }
}

set handle [open $::env(STACKS_OUT) w]
set count 0
foreach net $judged {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] >= 5} { continue }
      if {[$shape xMin] < $wx1 || [$shape xMax] > $wx2 || [$shape yMin] < $wy1 || [$shape yMax] > $wy2} { continue }
      foreach cell $cells {
        lassign $cell x1 y1 x2 y2
        if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          puts $handle "[expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]"
          incr count
          break
        }
      }
    }
  }
}
close $handle
puts "in-cell clock shapes in the window: $count"
