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

# The M6 supply wires take the second and fourth track of every fourth
# group of four tracks, at the layer's minimum width, since a wider strap
# would reach a reserved track. pdngen finds no via between such a wire and
# a wide M5 strap, so the single-cut VIA56 is dropped at each crossing here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer $vertical_strap_layer]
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
