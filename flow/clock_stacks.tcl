# Via stacks from the pins of the upper clock nets to M5, inside each cell

# Every pin of a clock net above the leaf nets gets a V1 to V4 stack whose M2,
# M3 and M4 pads lie inside its cell's outline, so that the detailed router
# joins the net on M5 and above only. clock_stacks_join.tcl turns the stacks
# into wiring once the router is done.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clock_port clk

foreach name {M1 M2 M3 M4 M5 M6} { set layer($name) [$tech findLayer $name] }
foreach name {VIA12 VIA23 VIA34 VIA45} { set via($name) [$tech findVia $name] }

# Clearances in DBU. Every pad keeps half the layer's spacing from the cell
# edges, so stacks of abutting cells keep full spacing. M5 pads keep clear of
# the 120 nm straps and of the strap-to-rail stacks below them.
set edge_margin {M2 9 M3 9 M4 12 M5 12}
set strap_clearance 72
set same_cell_spacing {M2 18 M3 18 M4 24 M5 24}

# Between stacks, and from a stack to the supply's small shapes, the
# clearance covers the end-of-line keep-out (31 nm forward on M2 and M3,
# 48 nm on M4 and M5) and the convex corner spacing (40 nm on M4 and M5),
# since the router takes the pads as obstructions and checks neither.
set stack_spacing {M2 32 M3 32 M4 48 M5 48}
set min_length {M2 38 M3 38 M4 84 M5 84}

# The leaf nets end at register and SRAM macro clock pins. A hardened
# block's clock pin leads to its own tree, so the net into it is judged
# like any other above the leaves.
proc is_sram {name} {
  return [expr {[string match fakeram* $name] || [string match fakeregfile* $name]}]
}

# walk from the port: every net that reaches a buffer, a clock gate or a
# hardened block
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $clock_port" }
set upper_nets {}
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
    if {[$master isBlock]} {
      if {![is_sram [$master getName]]} { set leaf 0 }
      continue
    }
    if {$clock_pin && ![string match ICG* [$master getName]]} { continue }
    set leaf 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {!$leaf} { lappend upper_nets $net }
}

# track positions of a layer between two coordinates
proc tracks_between {name low high} {
  global block layer
  set grid [$block findTrackGrid $layer($name)]
  set horizontal [expr {[$layer($name) getDirection] eq "HORIZONTAL"}]
  set result {}
  set count [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
    set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    for {set k $first} {$k < $lines} {incr k} {
      set track [expr {$origin + $k * $step}]
      if {$track > $high} { break }
      lappend result $track
    }
  }
  return [lsort -integer -unique $result]
}

# Supply metal on M2 to M5 by row: rails, straps and the strap-to-rail
# stacks. Wide straps get a clearance of their own.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc add_supply {name x1 y1 x2 y2} {
  global supply row_height strap_clearance
  set clearance [expr {min($x2 - $x1, $y2 - $y1) >= 100 ? $strap_clearance : [dict get $::stack_spacing $name]}]
  for {set row [expr {$y1 / $row_height}]} {$row * $row_height < $y2} {incr row} {
    lappend supply($row) [list $name $x1 $y1 $x2 $y2 $clearance]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name in {M2 M3 M4 M5}} { add_supply $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        continue
      }
      set via_def [$box getTechVia]
      if {$via_def eq "NULL"} { set via_def [$box getBlockVia] }
      lassign [$box getViaXY] vx vy
      foreach part [$via_def getBoxes] {
        set name [[$part getTechLayer] getName]
        if {$name ni {M2 M3 M4 M5}} { continue }
        add_supply $name [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
      }
    }
  }
}

proc supply_near {cell} {
  global supply row_height
  lassign $cell cx1 cy1 cx2 cy2
  set result {}
  for {set row [expr {$cy1 / $row_height - 1}]} {$row <= $cy2 / $row_height} {incr row} {
    if {![info exists supply($row)]} { continue }
    foreach shape $supply($row) {
      lassign $shape name x1 y1 x2 y2
      if {$x2 > $cx1 - 200 && $x1 < $cx2 + 200 && $y2 > $cy1 - 200 && $y1 < $cy2 + 200} { lappend result $shape }
    }
  }
  return $result
}

# Stacks already placed, by row, each shape with its clearance
array set stack_index {}
proc add_stack_shapes {shapes} {
  global stack_index row_height
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2
    if {$name eq "M1"} { continue }
    lappend stack_index([expr {$y1 / $row_height}]) [list $name $x1 $y1 $x2 $y2 [dict get $::stack_spacing $name]]
  }
}
proc stacks_near {cell} {
  global stack_index row_height
  lassign $cell cx1 cy1 cx2 cy2
  set result {}
  for {set row [expr {$cy1 / $row_height - 1}]} {$row <= $cy2 / $row_height} {incr row} {
    if {![info exists stack_index($row)]} { continue }
    foreach shape $stack_index($row) {
      lassign $shape name x1 y1 x2 y2
      if {$x2 > $cx1 - 200 && $x1 < $cx2 + 200 && $y2 > $cy1 - 200 && $y1 < $cy2 + 200} { lappend result $shape }
    }
  }
  return $result
}

# cell geometry in the placed frame
proc place_box {inst box} {
  set master [$inst getMaster]
  lassign $box x1 y1 x2 y2
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
  if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
  set origin [$inst getBBox]
  return [list [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}] [expr {$x2 + [$origin xMin]}] [expr {$y2 + [$origin yMin]}]]
}

proc cell_shapes {inst mterm_name} {
  set own {}
  set other {}
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set entry [list [[$box getTechLayer] getName] {*}[place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
        if {[$mterm getName] eq $mterm_name} { lappend own $entry } else { lappend other $entry }
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend other [list [[$box getTechLayer] getName] {*}[place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
  }
  return [list $own $other]
}

proc overlaps {shape others default} {
  lassign $shape name x1 y1 x2 y2
  foreach other $others {
    lassign $other other_name ox1 oy1 ox2 oy2 clearance
    if {$other_name ne $name} { continue }
    if {$clearance ne ""} { set spacing $clearance } else { set spacing $default }
    if {$x2 + $spacing > $ox1 && $ox2 + $spacing > $x1 && $y2 + $spacing > $oy1 && $oy2 + $spacing > $y1} { return 1 }
  }
  return 0
}

proc inside {shape cell} {
  lassign $shape name x1 y1 x2 y2
  lassign $cell cx1 cy1 cx2 cy2
  set margin [dict get $::edge_margin $name]
  return [expr {$x1 >= $cx1 + $margin && $x2 <= $cx2 - $margin && $y1 >= $cy1 + $margin && $y2 <= $cy2 - $margin}]
}

# A wire from a to b as the encoder writes it: half a width past the start
# and past the end far enough for the layer's minimum area
proc end_extension {name a b half} {
  return [expr {max($half, [dict get $::min_length $name] - abs($b - $a) - $half)}]
}

proc segment {name horizontal a b at half} {
  set ext [end_extension $name $a $b $half]
  if {$b >= $a} {
    set low [expr {$a - $half}]; set high [expr {$b + $ext}]
  } else {
    set low [expr {$b - $ext}]; set high [expr {$a + $half}]
  }
  if {$horizontal} { return [list $name $low [expr {$at - $half}] $high [expr {$at + $half}]] }
  return [list $name [expr {$at - $half}] $low [expr {$at + $half}] $high]
}

# M5 leaves the via towards the middle of the row, so that it never meets
# the stack of a cell in the next row on the same track
proc m5_end {y4 cell} {
  lassign $cell cx1 cy1 cx2 cy2
  set length [expr {[dict get $::min_length M5] - 23}]
  return [expr {2 * $y4 > $cy1 + $cy2 ? $y4 - $length : $y4 + $length}]
}

# via boxes on a layer at a point
proc via_shapes {via_name x y} {
  set result {}
  foreach box [$::via($via_name) getBoxes] {
    set name [[$box getTechLayer] getName]
    if {$name ni {M1 M2 M3 M4 M5}} { continue }
    lappend result [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $result
}

# The best stack for a pin, as {entry_layer xp y2 x3 y4 x5 shapes} (the M1
# or M2 entry, the V1 x, the M2 track, the M3 track, the M4 track, the M5
# track, and every pad and wire), or {} when nothing fits inside the cell
proc find_stack {iterm taken} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $cell cx1 cy1 cx2 cy2
  lassign [cell_shapes $inst [[$iterm getMTerm] getName]] own other
  set blocked [concat $other $taken [supply_near $cell] [stacks_near $cell]]

  # pin entries: V1 on a vertical M1 bar, or V2 straight on an M2 pin
  set entries {}
  foreach y2 [tracks_between M2 [expr {$cy1 + 27}] [expr {$cy2 - 27}]] {
    foreach shape $own {
      lassign $shape name sx1 sy1 sx2 sy2
      if {$name eq "M1" && $sx2 - $sx1 == 18 && $sy1 <= $y2 - 11 && $sy2 >= $y2 + 11} {
        lappend entries [list M1 [expr {($sx1 + $sx2) / 2}] $y2 $sx1 $sx2]
      } elseif {$name eq "M2" && $sy1 + 9 == $y2 && $sy2 - 9 == $y2} {
        lappend entries [list M2 [expr {($sx1 + $sx2) / 2}] $y2 $sx1 $sx2]
      }
    }
  }

  set best {}
  set best_cost 1e9
  foreach entry $entries {
    lassign $entry entry_layer xp y2 px1 px2
    foreach x3 [tracks_between M3 [expr {$cx1 + 18}] [expr {$cx2 - 18}]] {
      if {$entry_layer eq "M2"} {
        if {$x3 - 14 < $px1 || $x3 + 14 > $px2} { continue }
        set shapes [via_shapes VIA23 $x3 $y2]
        set cost [expr {abs($x3 - $xp) / 100.0}]
      } else {
        if {abs($x3 - $xp) > 72 || abs($x3 - $xp) < 18} { continue }
        set shapes [concat [via_shapes VIA12 $xp $y2] [via_shapes VIA23 $x3 $y2]]
        lappend shapes [segment M2 1 $xp $x3 $y2 9]
        set cost [expr {abs($x3 - $xp)}]
      }
      foreach y4 [tracks_between M4 [expr {$cy1 + 35}] [expr {$cy2 - 35}]] {
        if {abs($y4 - $y2) < 18} { continue }
        set m3 [segment M3 0 $y2 $y4 $x3 9]
        foreach x5 [tracks_between M5 [expr {$cx1 + 35}] [expr {$cx2 - 35}]] {
          if {abs($x5 - $x3) > 240} { continue }
          set m4 [segment M4 1 $x3 $x5 $y4 12]
          set m5 [segment M5 0 $y4 [m5_end $y4 $cell] $x5 12]
          set candidate [concat $shapes [list $m3] [via_shapes VIA34 $x3 $y4] [list $m4] [via_shapes VIA45 $x5 $y4] [list $m5]]
          set fits 1
          foreach shape $candidate {
            set name [lindex $shape 0]
            if {$name eq "M1"} { continue }
            if {$name ne "M5" && ![inside $shape $cell]} { set fits 0; break }
            if {[overlaps $shape $blocked [dict get $::same_cell_spacing $name]]} { set fits 0; break }
          }
          if {!$fits} { continue }
          set total [expr {$cost + abs($y4 - $y2) + abs($x5 - $x3)}]
          if {$total < $best_cost} {
            set best_cost $total
            set best [list $entry_layer $xp $y2 $x3 $y4 $x5 $candidate]
          }
        }
      }
    }
  }
  return $best
}

# gcells of the global router's grid over a box
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_box {x1 y1 x2 y2} {
  global grid_x grid_y block
  set die [$block getDieArea]
  set gx1 [lindex $grid_x [expr {max(0, [lsearch -bisect -integer $grid_x $x1])}]]
  set gy1 [lindex $grid_y [expr {max(0, [lsearch -bisect -integer $grid_y $y1])}]]
  set index [expr {[lsearch -bisect -integer $grid_x [expr {$x2 - 1}]] + 1}]
  set gx2 [expr {$index < [llength $grid_x] ? [lindex $grid_x $index] : [$die xMax]}]
  set index [expr {[lsearch -bisect -integer $grid_y [expr {$y2 - 1}]] + 1}]
  set gy2 [expr {$index < [llength $grid_y] ? [lindex $grid_y $index] : [$die yMax]}]
  return [odb::new_Rect $gx1 $gy1 $gx2 $gy2]
}

# A tree cell whose clock pin finds no room for a stack is mirrored in
# place (R0 and MY, MX and R180) when that gives every clock pin of the
# cell a stack. Its nets other than the upper clock nets get M1 to M4 guides
# over the cell, since their pins move within it. A probe may set
# clock_stack_flip to 0 to leave every cell as placed.
set flipped {}
if {![info exists clock_stack_flip] || $clock_stack_flip} {
  set clock_pins [dict create]
  foreach net $upper_nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { dict lappend clock_pins [$iterm getInst] $iterm }
    }
  }
  proc cell_fits {iterms} {
    set taken {}
    foreach iterm $iterms {
      set stack [find_stack $iterm $taken]
      if {$stack eq {}} { return 0 }
      foreach shape [lindex $stack 6] {
        if {[lindex $shape 0] ne "M1"} { lappend taken [list {*}$shape [dict get $::stack_spacing [lindex $shape 0]]] }
      }
    }
    return 1
  }
  # setOrient keeps the origin, not the outline, so the cell is put back
  proc orient_in_place {inst orient} {
    lassign [$inst getLocation] x y
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  dict for {inst iterms} $clock_pins {
    if {[cell_fits $iterms]} { continue }
    set orient [$inst getOrient]
    orient_in_place $inst [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    if {[cell_fits $iterms]} {
      lappend flipped $inst
    } else {
      orient_in_place $inst $orient
    }
  }
  puts "clock stacks: [llength $flipped] tree cells mirrored in place to make room"

  # A cell that finds no room in either orientation, mostly one under a
  # pair of M5 straps and their stacks to the rails, is moved along its row
  # by up to 16 sites to where it does. Neighbours keep their padding, and
  # check_placement judges the result.
  if {[info commands pad_cells] eq ""} { source $root/flow/place_common.tcl }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  proc padded {master} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    return [expr {$signals >= $::padding_pin_count || [string match ICG* [$master getName]]}]
  }
  set unfit {}
  dict for {inst iterms} $clock_pins {
    if {[lsearch -exact $flipped $inst] < 0 && ![cell_fits $iterms]} { lappend unfit $inst }
  }
  array unset row_cells
  if {[llength $unfit]} {
    foreach other [$block getInsts] {
      set box [$other getBBox]
      for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} { lappend row_cells($row) $other }
    }
  }
  set hard_blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
  }
  proc spot_free {inst x occupied} {
    global row_cells row_height site_width block hard_blockages
    set box [$inst getBBox]
    set x2 [expr {$x + [$box getDX]}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set in_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y1 && [$row_box xMin] <= $x && [$row_box xMax] >= $x2} { set in_row 1 }
    }
    if {!$in_row} { return 0 }
    foreach blockage $hard_blockages {
      if {[$blockage xMin] < $x2 && [$blockage xMax] > $x && [$blockage yMin] < $y2 && [$blockage yMax] > $y1} { return 0 }
    }
    set own_pad [padded [$inst getMaster]]
    for {set row [expr {$y1 / $row_height}]} {$row * $row_height < $y2} {incr row} {
      if {![info exists row_cells($row)]} { continue }
      foreach other $row_cells($row) {
        if {$other eq $inst} { continue }
        # cells that the placer may not move aside
        if {!$occupied && ![dict exists $::clock_pins $other] && [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { continue }
        set other_box [$other getBBox]
        if {[[$other getMaster] getType] eq "BLOCK"} {
          set gap 0
        } else {
          set gap [expr {($own_pad + [padded [$other getMaster]]) * $site_width}]
        }
        if {[$other_box xMin] < $x2 + $gap && [$other_box xMax] + $gap > $x} { return 0 }
      }
    }
    return 1
  }
  proc place_for_stacks {inst iterms x0 y0 orient occupied} {
    for {set k 1} {$k <= 16} {incr k} {
      foreach step [list $k [expr {-$k}]] {
        set x [expr {$x0 + $step * $::site_width}]
        if {![spot_free $inst $x $occupied]} { continue }
        foreach candidate [list $orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]] {
          $inst setOrient $candidate
          $inst setLocation $x $y0
          if {[cell_fits $iterms]} { return 1 }
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    return 0
  }

  # First a free spot, else the nearest spot with room, held there while
  # the detailed placer moves the neighbours aside.
  set moved {}
  set forced {}
  foreach inst $unfit {
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set iterms [dict get $clock_pins $inst]
    if {[place_for_stacks $inst $iterms $x0 $y0 $orient 1]} {
      lappend moved $inst
    } elseif {[place_for_stacks $inst $iterms $x0 $y0 $orient 0]} {
      lappend forced $inst
    }
  }
  set displaced {}
  set max_shift 0
  if {[llength $forced]} {
    set before [dict create]
    foreach other [$block getInsts] {
      set box [$other getBBox]
      dict set before $other [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # the placer would also undo the mirroring above
    set held [lsort -unique [concat [dict keys $clock_pins] $forced]]
    foreach inst $held { $inst setPlacementStatus FIRM }
    pad_cells $block $padding_pin_count
    detailed_placement
    set max_shift 0
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[dict get $before $other] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || [lsearch -exact $forced $other] >= 0} { continue }
      lappend displaced $other
      set old_box($other) [dict get $before $other]
      lassign $old_box($other) x1 y1 x2 y2
      set shift [expr {abs($x1 - [$box xMin]) + abs($y1 - [$box yMin])}]
      if {$shift > $max_shift} { set max_shift $shift }
    }
  }
  puts "clock stacks: [llength $moved] of [llength $unfit] tree cells without room moved to a free spot, [llength $forced] with [llength $displaced] neighbours moved aside (at most $max_shift nm)"
  if {[llength $moved] || [llength $forced]} {
    pad_cells $block $padding_pin_count
    check_placement -verbose
  }
  lappend flipped {*}$moved {*}$forced {*}$displaced

  # a neighbour's guides span its old and new places
  foreach inst $flipped {
    set box [$inst getBBox]
    set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists old_box($inst)]} {
      lassign $old_box($inst) x1 y1 x2 y2
      set span [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $upper_nets $net] >= 0} { continue }
      set rect [gcell_box {*}$span]
      foreach {name up} {M1 M2 M2 M3 M3 M4 M4 M5} { odb::dbGuide_create $net $layer($name) $layer($up) $rect 0 }
    }
  }
}

# The router treats a net that holds wiring as routed and leaves it alone,
# so the stacks cannot go into the wires before routing. Each stacked pin is
# moved instead to a block pin on the stack's M5 segment, and the M2 to M4
# pads and their cuts become routing obstructions. clock_stacks_join.tcl
# turns them back into wiring of the net once the router is done.
set stacked 0
set without {}
set without_iterms {}
set stacked_iterms {}
set stacked_cells [dict create]
foreach net $upper_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    set stack [find_stack $iterm {}]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$stack eq {}} {
      lappend without "$pin ([[$inst getMaster] getName])"
      lappend without_iterms $iterm
      continue
    }
    lassign $stack entry_layer xp y2 x3 y4 x5 shapes
    add_stack_shapes $shapes
    lappend stacked_iterms $iterm

    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $cell cx1 cy1 cx2 cy2
    set y5 [m5_end $y4 $cell]
    dict lappend stacked_cells $net [list [expr {min($cx1, $x5 - 12)}] $cy1 [expr {max($cx2, $x5 + 12)}] $cy2]
    set bterm [odb::dbBTerm_create $net "clock_stack_$stacked"]
    $bterm setSigType CLOCK
    $bterm setIoType [expr {[$iterm isOutputSignal] ? "INPUT" : "OUTPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer(M5) [expr {$x5 - 12}] [expr {min($y4 - 23, $y5)}] [expr {$x5 + 12}] [expr {max($y4 + 23, $y5)}]
    $bpin setPlacementStatus FIRM
    odb::dbStringProperty_create $bterm clock_stack "$pin $entry_layer $xp $y2 $x3 $y4 $x5 $y5"
    $iterm disconnect

    foreach shape $shapes {
      lassign $shape name x1 y1 x2 y2_
      if {$name in {M2 M3 M4}} {
        set obstruction [odb::dbObstruction_create $block $layer($name) $x1 $y1 $x2 $y2_]
        odb::dbIntProperty_create $obstruction clock_stack $stacked
      }
    }
    foreach {via_name x y} [list VIA12 $xp $y2 VIA23 $x3 $y2 VIA34 $x3 $y4 VIA45 $x5 $y4] {
      if {$via_name eq "VIA12" && $entry_layer ne "M1"} { continue }
      foreach part [$via($via_name) getBoxes] {
        set cut [$part getTechLayer]
        if {[$cut getType] ne "CUT"} { continue }
        set obstruction [odb::dbObstruction_create $block $cut [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        odb::dbIntProperty_create $obstruction clock_stack $stacked
      }
    }
    incr stacked
  }
}

# Guides: the global router left M1 to M4 guides at each pin and, on some
# nets, M2 to M4 runs across gcells, and the detailed router uses them to
# jog below M5. On the stacked nets every guide below M5 is moved to M5
# (vertical or single gcell) or M6 (horizontal), except where a pin without
# a stack still needs it, and each stack gets M5 and M6 guides over its cell.
set moved_guides 0
dict for {net cells} $stacked_cells {
  set unstacked {}
  set kept_boxes [dict create]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend unstacked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach guide [$net getGuides] {
    set guide_layer [$guide getLayer]
    if {[$guide_layer getRoutingLevel] >= 5} { continue }
    set box [$guide getBox]
    set needed 0
    foreach cell $unstacked {
      lassign $cell x1 y1 x2 y2
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} { set needed 1; break }
    }
    if {$needed} {
      # the pin's own stack of guides must still reach the clock layers
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict set kept_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rect
      continue
    }
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set across [expr {[$box dx] > 600 || [$box dy] > 600}]
    if {!$across || [$guide_layer getDirection] eq "VERTICAL"} { odb::dbGuide_create $net $layer(M5) $layer(M6) $rect 0 }
    if {!$across || [$guide_layer getDirection] eq "HORIZONTAL"} { odb::dbGuide_create $net $layer(M6) $layer(M6) $rect 0 }
    odb::dbGuide_destroy $guide
    incr moved_guides
  }
  dict for {key rect} $kept_boxes {
    foreach {name up} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M6} { odb::dbGuide_create $net $layer($name) $layer($up) $rect 0 }
  }
  foreach cell $cells {
    set rect [gcell_box {*}$cell]
    odb::dbGuide_create $net $layer(M5) $layer(M6) $rect 0
    odb::dbGuide_create $net $layer(M6) $layer(M6) $rect 0
  }
}
puts "clock stacks: $moved_guides guides below M5 moved up"

# A change of M5 track needs a horizontal step, and a way round an M6
# obstacle a vertical one. Where the net's guides hold only one of the two
# clock layers, both steps lie outside the guides on either layer, and the
# detailed router takes them on M4, which is empty. Every box of an upper
# clock net on M5 or M6 is therefore guided on both layers.
set both_layers 0
foreach net $upper_nets {
  set on [dict create M5 {} M6 {}]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {M5 M6}} { continue }
    set box [$guide getBox]
    dict set on $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach {from to} {M5 M6 M6 M5} {
    foreach key [dict keys [dict get $on $from]] {
      if {[dict exists [dict get $on $to] $key]} { continue }
      odb::dbGuide_create $net $layer($to) $layer(M6) [odb::new_Rect {*}$key] 0
      dict set on $to $key 1
      incr both_layers
    }
  }
}
puts "clock stacks: $both_layers guides added so that every clock guide box holds M5 and M6"

# The router stops on guides that do not join up (DRT-0218), so they are
# checked here: every stacked net's guides and pins must form one piece.
proc guide_root {array i} {
  upvar $array parent
  while {$parent($i) != $i} { set i $parent($i) }
  return $i
}

# Connected pieces of a net's guides and pins, each a list of
# {level x1 y1 x2 y2}
proc guide_islands {net} {
  set items {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend items [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set level [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getRoutingLevel]
      lappend items [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend items [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] l1 ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] l2 bx1 by1 bx2 by2
      if {abs($l1 - $l2) > 1} { continue }
      if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} { continue }
      if {$l1 != $l2 && ($ax1 >= $bx2 || $bx1 >= $ax2 || $ay1 >= $by2 || $by1 >= $ay2)} { continue }
      set a [guide_root parent $i]
      set b [guide_root parent $j]
      if {$a != $b} { set parent($a) $b }
    }
  }
  set pieces [dict create]
  for {set i 0} {$i < $count} {incr i} { dict lappend pieces [guide_root parent $i] [lindex $items $i] }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $pieces]]
}

# Join a stray piece to the largest one with M5 and M6 guides over the
# gcells between their nearest boxes, when these are at most two gcells
# apart. A mirrored cell moves its pin away from the gcell where the global
# router met it.
proc bridge_guides {net} {
  global layer
  set pieces [guide_islands $net]
  set main [lindex $pieces 0]
  foreach piece [lrange $pieces 1 end] {
    set best {}
    set best_gap 1e12
    foreach a $piece {
      lassign $a l1 ax1 ay1 ax2 ay2
      foreach b $main {
        lassign $b l2 bx1 by1 bx2 by2
        set gap [expr {max(0, max($ax1 - $bx2, $bx1 - $ax2)) + max(0, max($ay1 - $by2, $by1 - $ay2))}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        }
      }
    }
    if {$best_gap > 1140} { continue }
    set rect [gcell_box {*}$best]
    odb::dbGuide_create $net $layer(M5) $layer(M6) $rect 0
    odb::dbGuide_create $net $layer(M6) $layer(M6) $rect 0
  }
}

set split_nets {}
set checked_nets [dict keys $stacked_cells]
foreach inst $flipped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend checked_nets $net }
  }
}
set bridged 0
foreach net [lsort -unique $checked_nets] {
  if {[llength [guide_islands $net]] == 1} { continue }
  bridge_guides $net
  incr bridged
  if {[llength [guide_islands $net]] != 1} { lappend split_nets [$net getName] }
}
puts "clock stacks: guides bridged on $bridged nets"

if {[llength $split_nets]} { error "clock stacks: guides in more than one piece on [llength $split_nets] nets: [lrange $split_nets 0 9]" }

puts "clock stacks: $stacked pins of [llength $upper_nets] upper clock nets stacked to M5, [llength $without] without a stack"
foreach pin $without { puts "  no stack inside the cell: $pin" }
