# Usage: ODB=build/tlsrx_slice/final.odb LEVEL=tlsrx_slice RESERVED_LAYER=6 [REPORT_DIR=dir] openroad -exit -no_init scripts/rule_reports.tcl

proc fail {message} {
  puts "FAIL rule_reports: $message"
  exit 1
}

if {[catch {

foreach name {ODB LEVEL RESERVED_LAYER} {
  if {![info exists ::env($name)]} { fail "set ODB, LEVEL and RESERVED_LAYER (6 for tlsrx_slice, 7 for tlsrx_engine)" }
}
if {![string is integer -strict $::env(RESERVED_LAYER)]} { fail "RESERVED_LAYER is a layer number, not $::env(RESERVED_LAYER)" }
if {![file isfile $::env(ODB)]} { fail "no database $::env(ODB)" }
if {[catch {read_db $::env(ODB)} message]} { fail "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(LEVEL)} { fail "$::env(ODB) does not hold level $::env(LEVEL)" }
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_text {x1 y1 x2 y2} { return "([um $x1] [um $y1]) ([um $x2] [um $y2])" }

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Lines of one report, also written to REPORT_DIR when given
proc report {name lines count summary judged} {
  set verdict [expr {$judged ? "$count exceptions" : "cannot be judged, $count exceptions found"}]
  set text [join [concat [list "$name report, $::env(LEVEL)"] $lines [list "$name report: $verdict, $summary"]] "\n"]
  puts $text
  if {[info exists ::env(REPORT_DIR)]} {
    file mkdir $::env(REPORT_DIR)
    set handle [open [file join $::env(REPORT_DIR) "$::env(LEVEL).[string map {{ } _} $name].rpt"] w]
    puts $handle $text
    close $handle
  }
}

# Routed shapes of a net, each {wire layer box} or {via via box}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# clock nets on M5 or higher

set clock_lines {}
set clock_count 0
set clock_kinds [dict create]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $clock_port on $::env(LEVEL)" }

# Walk the tree from the port. A net whose sinks are all register or SRAM
# macro clock pins is a leaf net and exempt; every other net is judged.
# The leaf nets end at register and SRAM macro clock pins. A hardened
# block's clock pin leads to its own tree, so the net into it is judged
# like any other above the leaves.
proc is_sram {name} {
  return [expr {[string match fakeram* $name] || [string match fakeregfile* $name]}]
}

set judged {}
set leaves 0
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
  if {$leaf} { incr leaves } else { lappend judged $net }
}

set unrouted {}
foreach net $judged {
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend unrouted [$net getName]
    continue
  }
  # A cell's footprint, but only the pin of a block, whose outline holds
  # no wiring of this level.
  set footprints {}
  foreach iterm [$net getITerms] {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape [net_shapes $net] {
    lassign $shape kind object x1 y1 x2 y2
    if {$kind eq "via"} {
      set layer [$object getBottomLayer]
      set what "via [$object getName]"
    } else {
      set layer $object
      set what "[$layer getName] wire"
    }
    if {[$layer getRoutingLevel] >= 5} { continue }
    set inside 0
    foreach footprint $footprints {
      lassign $footprint fx1 fy1 fx2 fy2
      if {$x1 >= $fx1 && $y1 >= $fy1 && $x2 <= $fx2 && $y2 <= $fy2} { set inside 1; break }
    }
    if {!$inside} {
      lappend clock_lines "  [$net getName]: $what [box_text $x1 $y1 $x2 $y2] outside the cells it connects"
      incr clock_count
      dict incr clock_kinds $what
    }
  }
}
set tally [lmap {what count} [lsort -stride 2 -index 1 -integer -decreasing $clock_kinds] { string cat "$what $count" }]
lappend clock_lines "  by kind: [expr {[llength $tally] ? [join $tally {, }] : {none}}]"
set clock_judged 1
if {[llength $unrouted]} {
  set clock_judged 0
  lappend clock_lines "  cannot be judged: [llength $unrouted] of [llength $judged] clock nets are not routed ([lrange $unrouted 0 9])"
}
report "clock net" $clock_lines $clock_count "[llength $judged] clock nets above the leaf nets, $leaves leaf nets exempt" $clock_judged

# padding: one free site on each side of cells with five or more signal pins and of clock gates

set rows [$block getRows]
if {[llength $rows] == 0} { fail "no rows in $::env(LEVEL)" }
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_spans {}
foreach row $rows {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box yMax]]
}
set row_spans [lsort -unique -integer -index 0 $row_spans]

# Each instance goes into every row it overlaps, as {xMin xMax inst}. A
# standard cell off the row grid leaves the report unjudged.
set row_index [dict create]
set index 0
foreach span $row_spans {
  dict set row_index [lindex $span 0] $index
  incr index
}
set row_members [dict create]
set unplaced 0
set off_rows 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] $inst]
  if {[dict exists $row_index [$box yMin]]} {
    set first [dict get $row_index [$box yMin]]
  } elseif {[[$inst getMaster] isBlock]} {
    set first 0
  } else {
    incr off_rows
    continue
  }
  foreach span [lrange $row_spans $first end] {
    lassign $span low high
    if {$low >= [$box yMax]} { break }
    if {$high > [$box yMin]} { dict lappend row_members $low $entry }
  }
}

set padded_masters [dict create]
proc needs_padding {master} {
  global padded_masters
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    dict set padded_masters $name [expr {![$master isBlock] && ($pins >= 5 || [string match ICG* $name])}]
  }
  return [dict get $padded_masters $name]
}

set padding_lines {}
set padding_count 0
set padded 0
dict for {row_low members} $row_members {
  set members [lsort -integer -index 0 $members]
  set size [llength $members]
  for {set i 0} {$i < $size} {incr i} {
    lassign [lindex $members $i] x1 x2 inst
    if {![needs_padding [$inst getMaster]]} { continue }
    if {[[$inst getBBox] yMin] != $row_low} { continue }
    incr padded
    set intruders {}
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $members $j] other_x1 other_x2 other
      if {$other_x2 <= $x1 - $site_width} { break }
      if {![is_physical [$other getMaster]]} { lappend intruders "[$other getName] ([[$other getMaster] getName]) on the left" }
    }
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      lassign [lindex $members $j] other_x1 other_x2 other
      if {$other_x1 >= $x2 + $site_width} { break }
      if {$other ne $inst && ![is_physical [$other getMaster]]} { lappend intruders "[$other getName] ([[$other getMaster] getName]) on the right" }
    }
    foreach intruder $intruders {
      lappend padding_lines "  [$inst getName] ([[$inst getMaster] getName]) at ([um $x1] [um $row_low]): $intruder"
      incr padding_count
    }
  }
}
set padding_judged [expr {$unplaced == 0 && $off_rows == 0}]
if {$unplaced} { lappend padding_lines "  cannot be judged: $unplaced instances are not placed" }
if {$off_rows} { lappend padding_lines "  cannot be judged: $off_rows standard cells are off the rows" }
report "padding" $padding_lines $padding_count "$padded cells need padding, site [um $site_width] um" $padding_judged

# reserved tracks: every fourth track of the layer free of all metal

set tracks_lines {}
set tracks_count 0
set tracks_judged 1
set layer_name "M$::env(RESERVED_LAYER)"
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { fail "no routing layer $layer_name" }
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
if {$horizontal} {
  set die_low [$die yMin]; set die_high [$die yMax]; set along_low [$die xMin]; set along_high [$die xMax]
} else {
  set die_low [$die xMin]; set die_high [$die xMax]; set along_low [$die yMin]; set along_high [$die yMax]
}
set reserved {}
if {$grid ne "NULL"} {
  set index 0
  foreach track [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]] {
    if {$track < $die_low || $track > $die_high} { continue }
    if {$index % 4 == 0} { lappend reserved $track }
    incr index
  }
}
set half [expr {[$layer getMinWidth] / 2}]
if {$half <= 0} { set half [expr {[$layer getWidth] / 2}] }

# Reserved tracks that a box on the layer overlaps, by its cross-track span
proc crossed_tracks {x1 y1 x2 y2} {
  global reserved half horizontal
  if {$horizontal} { set low $y1; set high $y2 } else { set low $x1; set high $x2 }
  set hits {}
  set start [lsearch -bisect -integer $reserved [expr {$low - $half}]]
  for {set i [expr {max(0, $start)}]} {$i < [llength $reserved]} {incr i} {
    set track [lindex $reserved $i]
    if {$track - $half >= $high} { break }
    if {$track + $half > $low} { lappend hits $track }
  }
  return $hits
}

proc track_exception {track what x1 y1 x2 y2} {
  global tracks_lines tracks_count layer_name
  lappend tracks_lines "  $layer_name track at [um $track]: $what [box_text $x1 $y1 $x2 $y2]"
  incr tracks_count
}

# Boxes of a via on the reserved layer, placed at the via's center
proc via_boxes_on_layer {via x1 y1 x2 y2} {
  global layer
  set boxes {}
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set bbox [$via getBBox]
  set ox [expr {$cx - ([$bbox xMin] + [$bbox xMax]) / 2}]
  set oy [expr {$cy - ([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
    }
  }
  return $boxes
}

if {[llength $reserved] == 0} {
  set tracks_judged 0
  lappend tracks_lines "  cannot be judged: no $layer_name track grid in the die"
} else {
  # routing blockages along every reserved track, over the whole die
  set blocked [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} { continue }
    foreach track [crossed_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
      set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
      if {$low <= $track - $half && $high >= $track + $half} {
        dict lappend blocked $track [expr {$horizontal ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      }
    }
  }
  foreach track $reserved {
    set reach $along_low
    if {[dict exists $blocked $track]} {
      foreach span [lsort -integer -index 0 [dict get $blocked $track]] {
        lassign $span low high
        if {$low > $reach} { break }
        set reach [expr {max($reach, $high)}]
      }
    }
    if {$reach < $along_high} {
      set from [expr {$horizontal ? "x" : "y"}]
      lappend tracks_lines "  $layer_name track at [um $track]: no routing blockage from $from [um $reach]"
      incr tracks_count
    }
  }

  # wires, vias and special wires of every net
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      lassign $shape kind object x1 y1 x2 y2
      if {$kind eq "wire"} {
        if {$object ne $layer} { continue }
        foreach track [crossed_tracks $x1 $y1 $x2 $y2] { track_exception $track "[$net getName] wire" $x1 $y1 $x2 $y2 }
      } elseif {[$object getBottomLayer] eq $layer || [$object getTopLayer] eq $layer} {
        foreach box [via_boxes_on_layer $object $x1 $y1 $x2 $y2] {
          lassign $box bx1 by1 bx2 by2
          foreach track [crossed_tracks $bx1 $by1 $bx2 $by2] { track_exception $track "[$net getName] via [$object getName]" $bx1 $by1 $bx2 $by2 }
        }
      }
    }
  }

  # block pins and metal fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} { continue }
        foreach track [crossed_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          track_exception $track "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] ne $layer} { continue }
    set rect [$fill getRect]
    foreach track [crossed_tracks [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      track_exception $track "metal fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }

  # pins and obstructions of placed cells and macros
  set master_boxes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$mterm getName]"] }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction"] }
      }
      dict set master_boxes $name $boxes
    }
    set boxes [dict get $master_boxes $name]
    if {[llength $boxes] == 0} { continue }
    set bbox [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      set tracks_judged 0
      lappend tracks_lines "  cannot be judged: [$inst getName] has orientation $orient"
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 what
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      set x1 [expr {$x1 + [$bbox xMin]}]; set x2 [expr {$x2 + [$bbox xMin]}]
      set y1 [expr {$y1 + [$bbox yMin]}]; set y2 [expr {$y2 + [$bbox yMin]}]
      foreach track [crossed_tracks $x1 $y1 $x2 $y2] {
        track_exception $track "[$inst getName] ($name) $what" $x1 $y1 $x2 $y2
      }
    }
  }
}
report "reserved track" $tracks_lines $tracks_count "[llength $reserved] reserved $layer_name tracks of the die" $tracks_judged


set summary "clock nets $clock_count, padding $padding_count, reserved tracks $tracks_count exceptions"
foreach {judged name} [list $clock_judged "clock net" $padding_judged padding $tracks_judged "reserved track"] {
  if {!$judged} { append summary "; the $name report cannot be judged" }
}
if {$clock_count || $padding_count || $tracks_count || !$clock_judged || !$padding_judged || !$tracks_judged} {
  fail "$::env(LEVEL): $summary"
}
puts "PASS rule_reports: $::env(LEVEL): $summary"

} message]} {
  fail "script error: $message"
}
