# Engine top: outline, slices, tracks, pins, reserved tracks, channels and taps

source [file dirname [info script]]/tlsrx_engine.tcl
source $root/flow/kit.tcl
source $root/flow/checks.tcl

read_verilog $build/synth.v
link_design $design
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# slices by instance name, gen_slice[s].u_slice, column s / 2, even in the
# north row, odd in the south row
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tlsrx_slice"} continue
  if {![regexp {gen_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "slice [$inst getName] has no gen_slice index" }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
set columns [expr {($slice_count + 1) / 2}]
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set column_pitch [expr {$slice_width + $channel_width}]
set die_width [expr {2 * $end_strip + $columns * $slice_width + ($columns - 1) * $channel_width}]
set die_height [expr {2 * $slice_height + $spine_height}]
puts [format "engine: %d slices of %.3f x %.3f um, column pitch %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $slice_count $slice_width $slice_height $column_pitch $die_width $die_height [expr {$die_width / $die_height}]]

# The rows keep clear of the die's edges, where the vias from the outer
# rails to the straps would crowd the pins.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_keepout $pin_keepout [expr {$die_width - $pin_keepout}] [expr {$die_height - $pin_keepout}]]

# tracks, with M6 half a pitch in as in the slices
source $kit/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.032 -y_pitch 0.064

# slices: the north row faces down onto the spine, the south row is its mirror
set north_y [expr {$slice_height + $spine_height}]
dict for {index inst} $slices {
  set column [expr {$index / 2}]
  set x [expr {$end_strip + $column * $column_pitch}]
  if {$index % 2 == 0} {
    $inst setOrient R0
    set y $north_y
  } else {
    $inst setOrient MX
    set y 0.0
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-24s column %d %-2s at %9.3f %9.3f" [$inst getName] $column [$inst getOrient] $x $y]
}

# No standard cell in the channels between slices.
for {set column 0} {$column < $columns - 1} {incr column} {
  set x0 [expr {$end_strip + $column * $column_pitch + $slice_width}]
  foreach {y0 y1} [list 0.0 $slice_height $north_y $die_height] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($x0 + $channel_width) * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# Pins. Stream ports spread over the spine's height on the west and east
# edges, in bus order; scan ports above and below them.
proc pin_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
proc place_pin_column {names x y_start step layers} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y_start + $index * $step}]] \
      -pin_size [list 0.2 [expr {$layer eq "M4" ? 0.024 : 0.032}]] -force_to_die_boundary
    incr index
  }
}
set receive_pins [concat [pin_names $block s_axis_tvalid] [pin_names $block s_axis_tready] [pin_names $block s_axis_tlast] \
  [pin_names $block s_axis_tuser*] [pin_names $block s_axis_tkeep*] [pin_names $block s_axis_tdata*] [pin_names $block rst_n]]
set transmit_pins [concat [pin_names $block m_axis_tvalid] [pin_names $block m_axis_tready] [pin_names $block m_axis_tlast] \
  [pin_names $block m_axis_tuser*] [pin_names $block m_axis_tkeep*] [pin_names $block m_axis_tdata*]]
set scan_inputs [concat [pin_names $block scan_en] [pin_names $block scan_in*]]
set scan_outputs [pin_names $block scan_out*]

# every signal port once
set placed [concat $receive_pins $transmit_pins $scan_inputs $scan_outputs clk]
set ports [pin_names $block *]
if {[lsort $placed] ne [lsort $ports]} { error "pin groups differ from the ports: [llength $placed] placed, [llength $ports] ports" }

# The receive pins spread beyond the spine's height into the end strip beside
# the slices: packed into the spine's 48 um, they and the scan inputs
# overflowed the global routes at the west end. The scan ports sit beyond the
# stream ports on both edges.
set spine_middle [expr {$slice_height + $spine_height / 2}]
foreach {names x step} [list $receive_pins 0.0 $receive_pin_step $transmit_pins $die_width $pin_step] {
  set span [expr {([llength $names] + 1) * $step}]
  if {$span > $die_height / 2} { error "[llength $names] pins do not fit the edge" }
  place_pin_column $names $x [expr {$spine_middle - $span / 2}] $step $pin_layers
  dict set stream_span $x $span
}
# the clock between the two receive pins nearest the middle
set receive_start [expr {$spine_middle - [dict get $stream_span 0.0] / 2}]
place_pin_column [list clk] 0.0 [expr {$receive_start + ([llength $receive_pins] / 2 + 0.5) * $receive_pin_step}] $pin_step {M6}

foreach {names x step} [list $scan_inputs 0.0 $receive_pin_step $scan_outputs $die_width $pin_step] {
  set half [expr {[llength $names] / 2}]
  set reach [expr {[dict get $stream_span $x] / 2 + 2.0}]
  place_pin_column [lrange $names 0 [expr {$half - 1}]] $x [expr {$spine_middle - $reach - $half * $step}] $step $pin_layers
  place_pin_column [lrange $names $half end] $x [expr {$spine_middle + $reach}] $step $pin_layers
}

# reserved tracks, blocked over the whole die
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
set index 0
foreach track [$grid getGridX] {
  if {$index % $reserved_every == 0} {
    odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "reserved $reserved $reserved_layer tracks"

# The slice's abstract leaves its reserved M6 tracks open for the NIC's
# buses, so the top keeps them free too: every fourth M6 track of each
# slice, counted from the slice's own first track, which lies half a pitch
# inside its edge (the south row is mirrored).
set m6 [$tech findLayer M6]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_pitch [$m6 getPitch]
set slice_reserved 0
dict for {index inst} $slices {
  set box [$inst getBBox]
  for {set offset [expr {$m6_pitch / 2}]} {$offset < [$box getDY]} {incr offset [expr {$reserved_every * $m6_pitch}]} {
    set track [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $offset : [$box yMin] + $offset}]
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {$track - $m6_half}] [$box xMax] [expr {$track + $m6_half}]
    incr slice_reserved
  }
}
puts "reserved $slice_reserved M6 tracks over the slices"

# Rows only in the spine and the end strips: rows under the slices go with
# the halo, and the pieces left in the channels are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= round($slice_height * $dbu) && [$box yMax] <= round($north_y * $dbu)}]
  set in_strip [expr {[$box xMax] <= round($end_strip * $dbu) || [$box xMin] >= round(($die_width - $end_strip) * $dbu)}]
  if {!$in_spine && !$in_strip} { odb::dbRow_destroy $row }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_1_floorplan.odb
