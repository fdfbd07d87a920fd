# Holds a placed level and the flow's settings to the floorplan and scan
# targets. Run by openroad with LEVEL set; DB names another database.

source [file dirname [info script]]/../flow/$::env(LEVEL).tcl
set flow_vts {L R SL}
source $root/flow/kit.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/3_3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} { incr failures }
}
proc um {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# A net and the nets behind the buffers that repair put on it, following
# the signal forward or back.
proc buffered {net direction} {
  set nets {}
  set frontier [list $net]
  for {set hops 0} {$hops < 64 && [llength $frontier]} {incr hops} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || $net in $nets} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {$direction eq "forward" && [$iterm isInputSignal]} { lappend next [[$inst findITerm Y] getNet] }
        if {$direction eq "back" && [$iterm isOutputSignal]} { lappend next [[$inst findITerm A] getNet] }
      }
    }
    set frontier $next
  }
  return $nets
}

# every instance placed
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
result [expr {[llength $unplaced] == 0}] "every instance is placed ([llength $unplaced] unplaced)"

# utilization of a slice: standard cells, taps and macros over the core
if {[info exists target_utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$used / $core_area}]
  result [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - $utilization_window}] \
    [format "placed utilization %.1f%%, target %.0f%% after the tree, at most %.0f points below" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
}

# outline on the track grids
set die [$block getDieArea]
set height [um [$die dy]]
result [expr {abs($height / 0.064 - round($height / 0.064)) < 1e-6}] [format "height %.3f um on the 0.064 um M6 grid" $height]
if {![llength $hardened_blocks]} {
  set pitch [expr {[um [$die dx]] + $channel_width}]
  result [expr {abs($pitch / $column_pitch_step - round($pitch / $column_pitch_step)) < 1e-6}] \
    [format "column pitch %.3f um a multiple of %.3f um" $pitch $column_pitch_step]
}

# slices: north row upright, south row mirrored onto the spine, origins on
# the track grids, channels no wider than the plan's
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} continue
  lassign [$inst getLocation] x y
  set north [expr {$y > [$die yMax] / 2}]
  set wanted [expr {$north ? "R0" : "MX"}]
  set on_grid [expr {abs([um $x] / $column_pitch_step - round([um $x] / $column_pitch_step)) < 1e-6 &&
                     abs([um $y] / 0.064 - round([um $y] / 0.064)) < 1e-6}]
  result [expr {[$inst getOrient] eq $wanted && $on_grid}] \
    [format "%s %s in the %s row at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {$north ? "north" : "south"}] [um $x] [um $y]]
  lappend edges [list [$inst getBBox] $north]
}
foreach first $edges {
  lassign $first box north
  set nearest ""
  foreach second $edges {
    lassign $second other other_north
    if {$other_north != $north || [$other xMin] < [$box xMax]} continue
    set gap [um [expr {[$other xMin] - [$box xMax]}]]
    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
  }
  if {$nearest ne ""} { result [expr {$nearest <= 10.0}] [format "channel %.3f um, at most 10 um" $nearest] }
}

# macros: inside the die, on their side with pins toward the logic, and no
# standard cell within the halo
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $hardened_blocks} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set wanted [expr {$west ? "MY" : "R0"}]
  result [expr {$inside && [$inst getOrient] eq $wanted}] \
    "[$inst getName] ([$master getName]) [$inst getOrient] on the [expr {$west ? "west" : "east"}] side, pins toward the logic"
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set cell [$inst getBBox]
  set x0 [$cell xMin]
  set y0 [$cell yMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { incr intruders }
  }
}
result [expr {$intruders == 0}] "no standard cell within $macro_halo um of a macro ($intruders found)"

# pins: signal pins on their edge and layers, supply pins on the top strap layer
set misplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $top_strap_layer} { lappend misplaced "[$bterm getName] on $layer" }
        continue
      }
      set edge [pin_edge [$bterm getName]]
      set on_edge [dict get [dict create south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] $edge]
      if {!$on_edge || $layer ni $pin_layers} { lappend misplaced "[$bterm getName] $layer off the $edge edge" }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "every pin on its edge and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# reserved tracks: a blockage on every fourth one, and no supply metal on them
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
if {[$layer getDirection] eq "VERTICAL"} { set tracks [[$block findTrackGrid $layer] getGridX] }
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  lappend blocked [expr {[$layer getDirection] eq "VERTICAL" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
set wanted {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} { lappend wanted [lindex $tracks $index] }
result [expr {[lsort -integer $blocked] eq [lsort -integer $wanted]}] \
  "$reserved_layer: blockages on the [llength $wanted] reserved tracks (found [llength $blocked])"
set half [expr {[$layer getWidth] / 2}]
set first_track [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $first_track}]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
set clashes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $layer ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
      } elseif {[$box getTechLayer] ne $layer} continue
      set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      # the tracks whose wire the shape overlaps, and whether one is reserved
      set from [expr {int(ceil(double($low - $half - $first_track) / $track_pitch))}]
      set to [expr {int(floor(double($high + $half - $first_track) / $track_pitch))}]
      for {set index [expr {max($from, 0)}]} {$index <= $to} {incr index} {
        set track [expr {$first_track + $index * $track_pitch}]
        if {$index % $reserved_every == 0 && $track - $half < $high && $track + $half > $low} { incr clashes; break }
      }
    }
  }
}
result [expr {$clashes == 0}] "no supply wire on a reserved $reserved_layer track ($clashes found)"

# routing layers of the flow against the specification's limits
set limits [read [open $root/signoff/$design.limits.toml]]
regexp {top_layer = "(M\d)"} $limits -> top_layer
result [expr {[lindex $routing_layers end] eq $top_layer && [lindex $clock_layers end] eq $top_layer}] \
  "signal layers $routing_layers and clock layers $clock_layers end at the specification's $top_layer"
result [expr {[lindex $clock_layers 0] eq "M5"}] "clock nets start at M5"

# scan: no plain flop, and every chain traced from scan_in to scan_out
set plain [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain)"
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]

  # a chain of a slice passes through the top untouched
  set slice_in ""
  foreach reached [buffered $net forward] {
    foreach iterm [$reached getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} { set slice_in [$iterm getInst] }
    }
  }
  if {$slice_in ne ""} {
    set slice_out ""
    foreach reached [buffered [$out getNet] back] {
      foreach iterm [$reached getITerms] {
        if {[$iterm getInst] eq $slice_in} { set slice_out [$iterm getInst] }
      }
    }
    result [expr {$slice_out ne ""}] "scan_in\[$chain\] and scan_out\[$chain\] reach [$slice_in getName]"
    continue
  }

  incr chains
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach reached [buffered $net forward] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [[[$iterm getInst] findITerm QN] getNet] }
      }
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} {
      foreach reached [buffered $net forward] {
        foreach port [$reached getBTerms] { if {[string match scan_out* [$port getName]]} { set end [$port getName] } }
      }
      break
    }
    incr length
    set net $next
    if {$length > $scan_flops} break
  }
  incr chained $length
  result [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $length <= $scan_chain_limit}] \
    "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], at most $scan_chain_limit"
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in $chains chains"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
