# Router wires that meet a joined clock stack off the stack's M5 centre line

# Reads a routed level (ODB) whose stacks were joined, finds each stack path
# of the upper clock nets (VIA12 or VIA23 up to VIA45 and an M5 end), and
# counts the net's other M5 ends and VIA56 cuts on the stack's track within
# the block pin box that the router saw, [y4 - 23, y4 + 23] widened to the
# M5 end. A point outside the written centre line is an open joint for the
# router's connectivity check; with the box covered in full there is none.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]

set stacks 0
set off_line 0
set examples {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set paths {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set items {}
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      if {[$shape isVia]} {
        lappend items [list via [[$shape getTechVia] getName] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      } else {
        lappend items [list wire [[$shape getTechLayer] getName] $x1 $y1 $x2 $y2]
      }
    }
    lappend paths $items
  }
  set stack_lines {}
  set others {}
  foreach items $paths {
    set vias [lmap item $items { if {[lindex $item 0] eq "via"} { lindex $item 1 } else { continue } }]
    if {"VIA34" in $vias && "VIA45" in $vias && "VIA56" ni $vias && [lindex $items end 1] eq "M5"} {
      foreach item $items { if {[lindex $item 1] eq "VIA45"} { lassign $item - - x5 y4 } }
      lassign [lindex $items end] - - wx1 wy1 wx2 wy2
      set y5 [expr {$wy1 + 12 >= $y4 ? $wy2 : $wy1}]
      lappend stack_lines [list $x5 $y4 $y5]
      continue
    }
    lappend others {*}$items
  }
  foreach line $stack_lines {
    lassign $line x5 y4 y5
    incr stacks
    set low [expr {min($y4 - 23, $y5)}]
    set high [expr {max($y4 + 23, $y5)}]
    set line_low [expr {min($y4, $y5)}]
    set line_high [expr {max($y4, $y5)}]
    # a path of its own from the via over the rest of the box (newer join)
    set rest {}
    foreach item $others {
      lassign $item kind name x1 y1 x2 y2
      if {$kind eq "wire" && $name eq "M5" && ($x1 + $x2) / 2 == $x5 && $y1 <= $y4 && $y2 >= $y4 && $y1 >= $low - 12 && $y2 <= $high + 12} {
        set line_low [expr {min($line_low, max($low, $y1))}]
        set line_high [expr {max($line_high, min($high, $y2))}]
        continue
      }
      lappend rest $item
    }
    foreach item $rest {
      set points {}
      if {[lindex $item 0] eq "via" && [lindex $item 1] eq "VIA56"} { lappend points [lrange $item 2 3] }
      if {[lindex $item 0] eq "wire" && [lindex $item 1] eq "M5"} {
        lassign $item - - x1 y1 x2 y2
        lappend points [list [expr {($x1 + $x2) / 2}] [expr {$y1 + 12}]] [list [expr {($x1 + $x2) / 2}] [expr {$y2 - 12}]]
      }
      foreach point $points {
        lassign $point px py
        if {$px != $x5 || $py < $low || $py > $high} { continue }
        if {$py >= $line_low && $py <= $line_high} { continue }
        incr off_line
        if {[llength $examples] < 5} { lappend examples "[$net getName] ($px $py) line $line_low..$line_high" }
      }
    }
  }
}
puts "stack joints: $stacks stacks, $off_line router ends on a stack's pin box off its centre line"
foreach example $examples { puts "  $example" }
