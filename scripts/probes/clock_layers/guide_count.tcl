# Upper clock nets with global-route guides below the clock layers outside their cells' gcells
# Environment: ODB (a database with guides), REPORT (per-net list), CLOCK_PORT (default clk), MIN_LAYER (default M5)

proc fail {message} {
  puts "FAIL guide_count: $message"
  exit 1
}

if {[catch {

foreach name {ODB REPORT} {
  if {![info exists ::env($name)]} { fail "set ODB and REPORT" }
}
if {![file isfile $::env(ODB)]} { fail "no database $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set min_layer [[ord::get_db_tech] findLayer [expr {[info exists ::env(MIN_LAYER)] ? $::env(MIN_LAYER) : "M5"}]]
if {$min_layer eq "NULL"} { fail "no layer $::env(MIN_LAYER)" }
set min_level [$min_layer getRoutingLevel]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "$::env(ODB) has no gcell grid, so it was not globally routed" }
set step [lindex [$grid getGridPatternX 0] 2]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }

# walk from the port as the clock-net rule does: a net whose sinks are all
# register or macro clock pins is a leaf net, every other net is upper
set queue [list [$bterm getNet]]
set seen [dict create]
set upper {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} continue
    set leaf 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {!$leaf} { lappend upper $net }
}

# guides below the clock layers, each judged against the gcells of every cell on the net
set lines {}
set nets 0
set boxes 0
set longest 0
set unguided {}
foreach net $upper {
  set guides [$net getGuides]
  if {![llength $guides]} {
    lappend unguided [$net getName]
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend cells [list [expr {[$box xMin] / $step * $step}] [expr {[$box yMin] / $step * $step}] \
      [expr {([$box xMax] + $step - 1) / $step * $step}] [expr {([$box yMax] + $step - 1) / $step * $step}]]
  }
  set outside 0
  foreach guide $guides {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= $min_level} continue
    set box [$guide getBox]
    set inside 0
    foreach cell $cells {
      lassign $cell x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} { set inside 1; break }
    }
    if {$inside} continue
    incr outside
    set length [expr {max([$box dx], [$box dy]) / $step}]
    set longest [expr {max($longest, $length)}]
    lappend lines "  [$net getName]: [$layer getName] guide ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]), $length gcells"
  }
  if {$outside} {
    incr nets
    incr boxes $outside
  }
}
if {[llength $unguided]} { fail "[llength $unguided] of [llength $upper] upper clock nets have no guides ([lrange $unguided 0 4])" }

set summary "clock layer guides: $nets of [llength $upper] upper clock nets, $boxes guides below [$min_layer getName] outside their cells' gcells, longest $longest gcells"
set handle [open $::env(REPORT) w]
puts $handle [join [concat $lines [list $summary]] "\n"]
close $handle
puts $summary

} message]} {
  puts "FAIL guide_count: $message"
  exit 1
}
