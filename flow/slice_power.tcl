# Flow slice: power grid. M1 and M2 rails, M5 straps, and M6 supply wires on
# the free tracks between the reserved ones, which are the slice's supply pins.

source [file dirname [info script]]/tlsrx_slice.tcl
source $root/flow/kit.tcl
read_db $build/2_1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer $vertical_strap_layer -width $vertical_strap_width -spacing $vertical_strap_spacing \
  -pitch $vertical_strap_pitch -offset $vertical_strap_offset -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# macros: their M4 supply pins reach the M5 straps above them. A segment
# buffer macro is 8.36 um wide and met only one or two core straps of each
# net, which left 6 mV of drop at its pins, so it gets straps of its own.
define_pdn_grid -name segment_buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid segment_buffers -layer $vertical_strap_layer -width $vertical_strap_width -spacing $vertical_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid segment_buffers -layers {M4 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Strap pairs at the row ends beside the segment buffer macros. pdngen has no
# strap at a given place, so each pair is drawn here on the M5 track grid,
# with the via stack that pdngen used for its own straps at every rail of the
# strap's net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer $vertical_strap_layer]
set via_stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  set via [$block findVia $name]
  if {$via eq "NULL"} { error "pdngen made no $name via" }
  lappend via_stack $via
}
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set strap_width [expr {round($vertical_strap_width * $dbu)}]
set pair_step [expr {round(($vertical_strap_width + $vertical_strap_spacing) * $dbu)}]
set inset [expr {round($row_end_strap_inset * $dbu)}]
set reach [expr {round(($macro_halo + 0.5) * $dbu)}]

# row ends within reach of a segment buffer macro, as {x direction ymin ymax}
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
    if {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] <= $reach} {
      dict lappend row_ends "[$box xMax] -1" [$box yMin] [$box yMax]
    }
    if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] <= $reach} {
      dict lappend row_ends "[$box xMin] 1" [$box yMin] [$box yMax]
    }
  }
}

proc snap_to_track {x} {
  return [expr {$::track_offset + round(double($x - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

set pairs 0
dict for {end spans} $row_ends {
  lassign $end x direction
  set bottom [tcl::mathfunc::min {*}$spans]
  set top [tcl::mathfunc::max {*}$spans]
  # the pair's outer strap stands inset from the row end, toward the row
  set outer [snap_to_track [expr {$x + $direction * ($inset + $strap_width / 2)}]]
  set inner [expr {$outer + $direction * $pair_step}]
  set centres [expr {$direction < 0 ? [list $inner $outer] : [list $outer $inner]}]
  foreach net_name {VDD VSS} centre $centres {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set rails {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m2} continue
        if {[$box xMin] > $centre - $strap_width / 2 || [$box xMax] < $centre + $strap_width / 2} continue
        if {[$box yMax] < $bottom || [$box yMin] > $top} continue
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $rails]} { error "no $net_name rail under the row end strap at x = [expr {$centre / double($dbu)}]" }
    set low [tcl::mathfunc::min {*}$rails]
    set high [tcl::mathfunc::max {*}$rails]
    odb::dbSBox_create $swire $m5 [expr {$centre - $strap_width / 2}] [expr {$low - $strap_width / 2}] \
      [expr {$centre + $strap_width / 2}] [expr {$high + $strap_width / 2}] STRIPE
    foreach y $rails {
      foreach via $via_stack { odb::dbSBox_create $swire $via $centre $y STRIPE }
    }
  }
  incr pairs
}
puts "row end strap pairs beside the segment buffer macros: $pairs"

# The M6 supply wires take the second and fourth track of every fourth
# group of four tracks, at the layer's minimum width, since a wider strap
# would reach a reserved track. pdngen finds no via between such a wire and
# a wide M5 strap, so the single-cut VIA56 is dropped at each crossing here.
set m6 [$tech findLayer $top_strap_layer]
set via [$tech findVia VIA56]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]
set group_tracks [expr {$reserved_every * round($top_strap_pitch / 0.064 / $reserved_every)}]

foreach net_name {VDD VSS} track_in_group {1 3} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  # The straps reach the die's edge, where pdngen makes them pins too. The
  # slice's supply pins are its M6 wires alone.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set wires 0
  for {set index $track_in_group} {$index < [llength $tracks]} {incr index $group_tracks} {
    set y [lindex $tracks $index]
    odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
    odb::dbBox_create $bpin $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    foreach strap $straps {
      lassign $strap x bottom top
      if {$y - $half_width >= $bottom && $y + $half_width <= $top} { odb::dbSBox_create $swire $via $x $y STRIPE }
    }
    incr wires
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: $wires M6 wires over [llength $straps] M5 straps"
}

# the taps and macros reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_power.odb
