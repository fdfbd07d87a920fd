# Clock stacks back into wiring once detailed routing is done

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5} { set layer($name) [$tech findLayer $name] }
foreach name {VIA12 VIA23 VIA34 VIA45} { set via($name) [$tech findVia $name] }

# obstructions that stand for stack pads and cuts
set removed 0
foreach obstruction [$block getObstructions] {
  if {[odb::dbIntProperty_find $obstruction clock_stack] eq "NULL"} { continue }
  odb::dbObstruction_destroy $obstruction
  incr removed
}

proc end_extension {name a b half} {
  set min_length [dict get {M2 38 M3 38 M4 84} $name]
  return [expr {max($half, $min_length - abs($b - $a) - $half)}]
}

# M5 wires and V5 vias of a net, as boxes
proc m5_boxes {net} {
  global layer
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        if {[[$shape getTechVia] getBottomLayer] ne $layer(M5)} { continue }
      } elseif {[$shape getTechLayer] ne $layer(M5)} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set joined 0
set unreached {}
set encoder [odb::dbWireEncoder]
foreach bterm [$block getBTerms] {
  set property [odb::dbStringProperty_find $bterm clock_stack]
  if {$property eq "NULL"} { continue }
  # split, not a list: instance names hold escaped brackets
  lassign [split [$property getValue] " "] pin entry_layer xp y2 x3 y4 x5 y5
  set net [$bterm getNet]
  set divider [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
  if {$inst eq "NULL"} { error "no instance for [$bterm getName] ($pin)" }
  set iterm [$inst findITerm [string range $pin [expr {$divider + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $pin for [$bterm getName]" }

  # the router must have reached the block pin on M5
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set reached 0
  foreach box [m5_boxes $net] {
    lassign $box x1 y1 x2 y2_
    if {$x2 >= [$pin_box xMin] && $x1 <= [$pin_box xMax] && $y2_ >= [$pin_box yMin] && $y1 <= [$pin_box yMax]} { set reached 1; break }
  }
  if {!$reached} { lappend unreached $pin }

  odb::dbBTerm_destroy $bterm
  $iterm connect $net

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  if {$entry_layer eq "M1"} {
    $encoder newPath $layer(M1) ROUTED
    $encoder addPoint $xp $y2
    $encoder addTechVia $via(VIA12)
    $encoder addPoint $x3 $y2 [end_extension M2 $xp $x3 9]
  } else {
    $encoder newPath $layer(M2) ROUTED
    $encoder addPoint $x3 $y2
  }
  $encoder addTechVia $via(VIA23)
  $encoder addPoint $x3 $y4 [end_extension M3 $y2 $y4 9]
  $encoder addTechVia $via(VIA34)
  $encoder addPoint $x5 $y4 [end_extension M4 $x3 $x5 12]
  $encoder addTechVia $via(VIA45)
  $encoder addPoint $x5 $y5 0

  # The router may have met the block pin anywhere on its box, so the M5
  # centre line spans the whole box. A wire that ends on the pad but off the
  # centre line counts as open in the router's connectivity check, which
  # stopped a later incremental routing with DRT-0206.
  $encoder newPath $layer(M5) ROUTED
  $encoder addPoint $x5 $y4
  $encoder addPoint $x5 [expr {$y5 < $y4 ? $y4 + 23 : $y4 - 23}] 0
  $encoder end
  incr joined
}

puts "clock stacks joined: $joined, $removed obstructions removed, [llength $unreached] not reached on M5 by the router"
foreach pin [lrange $unreached 0 19] { puts "  not reached: $pin" }
if {[llength $unreached]} { error "clock stacks: [llength $unreached] stacks not reached by the router" }
