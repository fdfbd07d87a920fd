# Pieces of the upper clock nets below M5 outside their cells, each with
# its distance to the nearest cell of the net and that cell's name
read_db $::env(ODB)
set block [ord::get_db_block]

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

set handle [open $::env(OUT) w]
foreach net $judged {
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [[$iterm getInst] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
        set kind [[$shape getTechVia] getName]
      } else {
        set layer [$shape getTechLayer]
        set kind "[$layer getName]_wire"
      }
      if {[$layer getRoutingLevel] >= 5} { continue }
      set best 1e12
      set nearest ""
      foreach cell $cells {
        lassign $cell name cx1 cy1 cx2 cy2
        set dx [expr {max(0, max($cx1 - [$shape xMin], [$shape xMax] - $cx2))}]
        set dy [expr {max(0, max($cy1 - [$shape yMin], [$shape yMax] - $cy2))}]
        set distance [expr {max($dx, $dy)}]
        if {$distance < $best} { set best $distance; set nearest $name }
      }
      if {$best > 0} { puts $handle "[$net getName] $kind $best $nearest" }
    }
  }
}
close $handle
