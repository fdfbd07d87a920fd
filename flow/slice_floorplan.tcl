# Flow slice: outline, tracks, macros, pins, reserved tracks and taps

source [file dirname [info script]]/tlsrx_slice.tcl
source $root/flow/kit.tcl
source $root/flow/netlist_query.tcl
source $root/flow/checks.tcl

read_verilog $build/synth.v
link_design $design
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]

# The engine's width, the columns of slices plus strips and channels, is
# twice its height, two slices plus the spine; so the slice's width is k
# times its height plus m. The height keeps the reserved M6 tracks in place
# when the slice is mirrored: one track pitch plus whole reserved groups.
set k [expr {2 * $engine_aspect / $engine_columns}]
set m [expr {($engine_aspect * $spine_height - 2 * $end_strip - ($engine_columns - 1) * $channel_width) / $engine_columns}]
set height [expr {(-$m + sqrt($m * $m + 4 * $k * $core_area)) / (2 * $k)}]
set slice_height [expr {0.064 + ceil(($height - 0.064) / $height_step) * $height_step}]
set slice_width [expr {ceil(($k * $slice_height + $m) / $width_step) * $width_step}]
puts [format "outline: cells %.0f um2, macros %.0f um2, %.3f x %.3f um" $cell_area $macro_area $slice_width $slice_height]

# The rows start two rows up from the spine edge, since the vias from the
# first rail to the straps would crowd the pins there.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 $pin_keepout $slice_width $slice_height]

# The M6 tracks sit half a pitch in from the edge, so that they fall on the
# same grid in the north row and in the mirrored south row.
source $kit/openRoad/make_tracks.tcl
set m6 [$tech findLayer $reserved_layer]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks $reserved_layer -x_offset 0.012 -x_pitch 0.048 -y_offset $reserved_track_offset -y_pitch 0.064

# Macros. The ingress pair is the one written from the ing_ ports, the egress
# pair the one read out to the egr_ ports. Of the SRAMs, the key pair feeds
# the AES engine and the state pair the rest of the context path.
set ingress {}
set egress {}
set key {}
set state {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set writers [dict get [macro_reach $inst wdata_in* in 6] ports]
    set readers [dict get [macro_reach $inst rdata_out* out 6] ports]
    if {[dict exists $writers ing]} { lappend ingress $inst } elseif {[dict exists $readers egr]} { lappend egress $inst } else {
      error "[$inst getName]: neither written from ing_ nor read to egr_"
    }
  } elseif {$master eq "fakeram7_64x256"} {
    set registers [dict get [macro_reach $inst rd_out* out 4] registers]
    set aes [count_matching $registers *aes*]
    set others [expr {[llength $registers] - $aes}]
    puts "[$inst getName]: read data reaches $aes AES and $others other registers"
    lappend sram_rank [list $inst [expr {double($aes) / max(1, [llength $registers])}]]
  }
}
foreach entry [lsort -real -decreasing -index 1 $sram_rank] {
  if {[llength $key] < 2} { lappend key [lindex $entry 0] } else { lappend state [lindex $entry 0] }
}
if {[llength $ingress] != 2 || [llength $egress] != 2 || [llength $key] != 2 || [llength $state] != 2} {
  error "expected two macros of each kind: ingress [llength $ingress], egress [llength $egress], key [llength $key], state [llength $state]"
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

proc size_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The spine is below the slice (north row). Ingress macros stand at the west
# end of the spine edge and egress macros at the east end, each pair with a
# channel between them for the pins of the outer one. Pins face the logic.
lassign [size_of [lindex $ingress 0]] regfile_width regfile_height
lassign [size_of [lindex $key 0]] sram_width sram_height
set regfile_channel [expr {$sram_width - 2 * $regfile_width - 2 * $macro_halo}]
set x 0.0
foreach inst $ingress {
  place_at $inst $x 0.0 MY
  set x [expr {$x + $regfile_width + $regfile_channel}]
}
set x [expr {$slice_width - $regfile_width}]
foreach inst $egress {
  place_at $inst $x 0.0 R0
  set x [expr {$x - $regfile_width - $regfile_channel}]
}

# key SRAMs in the west column, state SRAMs in the east column, stacked from
# the far edge down toward the segment buffers. Each sits on a multiple of
# 2.16 um, which is whole rows and whole M4 tracks: the SRAMs' M4 pins lie on
# the track grid only then, and the router found no access to pins between
# tracks.
set y [expr {$slice_height - $sram_height}]
foreach west $key east $state {
  set y [expr {floor($y / 2.16) * 2.16}]
  place_at $west 0.0 $y MY
  place_at $east [expr {$slice_width - $sram_width}] $y R0
  set y [expr {$y - $sram_height}]
}
set gap [expr {$y + $sram_height - $regfile_height}]
puts [format "gap between the SRAM columns and the segment buffers: %.2f um" $gap]
if {$gap < 1.0} { error "the slice is too short for its macro columns" }

# Pins on the spine edge: ingress from the west end, egress from the east
# end, in bus order, clock in the middle and scan beside it.
proc pin_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}
set ingress_pins [concat [pin_names $block rst_n] [pin_names $block ing_valid] [pin_names $block ing_first] [pin_names $block ing_last] \
  [pin_names $block {ing_desc\[*}] [pin_names $block {ing_tail\[*}] [pin_names $block {ing_keep\[*}] [pin_names $block {ing_data\[*}] \
  [pin_names $block ing_*_credit]]
set egress_pins [concat [pin_names $block egr_grant] [pin_names $block egr_ready*] [pin_names $block egr_valid] [pin_names $block egr_last] \
  [pin_names $block {egr_status\[*}] [pin_names $block {egr_keep\[*}] [pin_names $block {egr_data\[*}]]
set scan_pins [concat [pin_names $block scan_en] [pin_names $block {scan_in\[*}] [pin_names $block {scan_out\[*}]]

# every signal port once
set placed [concat $ingress_pins $egress_pins $scan_pins clk]
set ports [pin_names $block *]
if {[lsort $placed] ne [lsort $ports]} { error "pin groups differ from the ports: [llength $placed] placed, [llength $ports] ports" }

# No pin sits under a segment buffer macro on the spine edge: its nets would
# have only the strip below the core to run along, and they overflowed there.
set blocked {}
foreach inst [concat $ingress $egress] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo - $pin_keepout}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo + $pin_keepout}]]
}

# Nor does a pin sit under an M5 supply strap pair, which reaches the edge:
# the pair starts half a strap before the grid's offset and holds two straps
# and their spacing.
set strap_pair [expr {2 * $vertical_strap_width + $vertical_strap_spacing}]
for {set x [expr {$vertical_strap_offset - $vertical_strap_width / 2}]} {$x < $slice_width} {set x [expr {$x + $vertical_strap_pitch}]} {
  lappend blocked [list [expr {$x - $pin_strap_clearance}] [expr {$x + $strap_pair + $pin_strap_clearance}]]
}

# positions along the edge from x, one step at a time toward the east (+1)
# or the west (-1), skipping the macros
proc free_positions {x direction count} {
  set positions {}
  while {[llength $positions] < $count} {
    set free 1
    foreach span $::blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set free 0 }
    }
    if {$free} { lappend positions $x }
    set x [expr {$x + $direction * $::pin_step}]
    if {$x < 0 || $x > $::slice_width} { error "the spine edge is too short for the pins" }
  }
  return [expr {$direction > 0 ? $positions : [lreverse $positions]}]
}

proc place_pin_row {names positions layers} {
  set index 0
  foreach name $names x $positions {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    # snap to the layer's track: M3 on 0.036 from 0.009, M5 on 0.048 from 0.012
    set offset [expr {$layer eq "M3" ? 0.009 : 0.012}]
    set pitch [expr {$layer eq "M3" ? 0.036 : 0.048}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] 0.2] -force_to_die_boundary
    incr index
  }
}
set ingress_positions [free_positions 1.0 1 [llength $ingress_pins]]
set egress_positions [free_positions [expr {$slice_width - 1.0}] -1 [llength $egress_pins]]
set ingress_end [lindex $ingress_positions end]
set egress_start [lindex $egress_positions 0]
set middle [expr {($ingress_end + $egress_start) / 2}]
if {$egress_start - $ingress_end < ([llength $scan_pins] + 4) * $pin_step} { error "the spine edge is too short for the pins" }
place_pin_row $ingress_pins $ingress_positions $pin_layers
place_pin_row $egress_pins $egress_positions $pin_layers
place_pin_row [list clk] [free_positions $middle 1 1] {M5}
place_pin_row $scan_pins [free_positions [expr {$middle - ([llength $scan_pins] + 2) * $pin_step}] 1 [llength $scan_pins]] $pin_layers
puts [format "pins: ingress %.2f to %.2f um, egress %.2f to %.2f um, clock at %.2f um" [lindex $ingress_positions 0] $ingress_end \
  $egress_start [lindex $egress_positions end] $middle]

# reserved tracks, blocked over the whole slice
set grid [$block findTrackGrid $m6]
set half_width [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
set index 0
foreach track [$grid getGridY] {
  if {$index % $reserved_every == 0} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
    incr reserved
  }
  incr index
}
puts "reserved $reserved $reserved_layer tracks"

# taps, kept off the macros' halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_1_floorplan.odb
