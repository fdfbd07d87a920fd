# usage: ODB=db.odb BOXES=out.txt openroad -exit -no_init scripts/layout_boxes.tcl
# Writes the die and one line per placed instance: group x0 y0 x1 y1 (um).
# The group is the instance's first hierarchy level, "macro" for blocks, or
# "clock" and "hold" for the clock tree's and hold repair's buffers.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(clkbuf|clktap|clkpad|clktrunk|clkdelay|delaybuf)} $name]} {
    set group clock
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set group hold
  } elseif {[regexp {^([^./]+)[./]} $name -> first]} {
    set group $first
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
