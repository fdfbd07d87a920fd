# Engine top: power grid. Rails and M5/M6 straps where the top's cells are,
# M7 supply wires on the free tracks over the whole die joining the slices'
# M6 pins, M8 and M9 straps above them for the bumps.

source [file dirname [info script]]/tlsrx_engine.tcl
source $root/flow/kit.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 supply wires are of minimum width, so the M8 straps stand close
# enough that no M7 wire carries its current far: at 25 um the M7 wires over
# a slice read several millivolts each.
# They reach the die's edges: stopped at the outer M9 straps, VDD left the
# outer 20 to 26 um of the end columns' slices without M7 wires.
add_pdn_stripe -grid engine -layer M8 -width $bump_strap_width -spacing [expr {$m8_strap_pitch / 2 - $bump_strap_width}] \
  -pitch $m8_strap_pitch -offset 2.0 -extend_to_boundary
# Under each bump a bus of M9 straps, each narrow enough for single cuts
# from M8.
for {set strap 0} {$strap < $bump_straps} {incr strap} {
  add_pdn_stripe -grid engine -layer M9 -width $bump_strap_width -spacing [expr {$bump_pitch / 2 - $bump_strap_width}] \
    -pitch $bump_pitch -offset [expr {2.0 + $strap * $bump_strap_step}]
}
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Cut pitches that the kit's deck accepts between the wide straps.
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114
pdngen

# M7 supply wires on the second and fourth track of every eighth group of
# four, at the minimum width that keeps them off the reserved tracks. A
# single-cut via joins them to every M6 shape of their net that they cross
# (the top's straps and the slices' pins) and to the M8 straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set die [$block getDieArea]
set core [$block getCoreArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set group_tracks [expr {round($top_strap_pitch / 0.064)}]

# horizontal M6 and M8 shapes of each net: {y_low y_high x_low x_high}
proc crossings {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return $shapes
}
proc slice_pins {block net_name layer} {
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} continue
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$inst getOrient] eq "MX"} {
          lappend shapes [list [expr {$y + $height - [$box yMax]}] [expr {$y + $height - [$box yMin]}] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        } else {
          lappend shapes [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
      }
    }
  }
  return $shapes
}

foreach net_name {VDD VSS} track_in_group {1 3} {
  set net [$block findNet $net_name]
  set lower [concat [crossings $net $m6] [slice_pins $block $net_name $m6]]
  set upper [crossings $net $m8]
  set swire [odb::dbSWire_create $net ROUTED]
  set wires 0
  set vias 0
  for {set index $track_in_group} {$index < [llength $tracks]} {incr index $group_tracks} {
    set x [lindex $tracks $index]
    if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax]} continue
    set drops {}
    foreach {shapes via} [list $upper $via78 $lower $via67] {
      foreach shape $shapes {
        lassign $shape y_low y_high x_low x_high
        if {$x - $half_width < $x_low || $x + $half_width > $x_high} continue
        lappend drops $via [expr {($y_low + $y_high) / 2}]
      }
    }
    # a wire that meets no M8 strap would float
    if {[lsearch -exact $drops $via78] < 0} continue
    odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax] STRIPE
    incr wires
    foreach {via y} $drops {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr vias
    }
  }
  puts "$net_name: $wires M7 wires, $vias vias"
}

# The taps and slices reach the grid. The supply enters at the bumps above
# the M9 straps, so the top has no supply pins of its own.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build/2_2_power.odb
