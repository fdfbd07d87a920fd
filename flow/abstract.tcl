# Views of a level for the one above: abstract LEF and a timing model for
# one corner, from the routed level and its extracted parasitics. An early
# view for trials can be written from the clock tree database instead, with
# placement parasitics (VIEW_SOURCE).

source [file dirname [info script]]/$::env(LEVEL).tcl
set flow_corners [list $::env(VIEW_CORNER)]
source $root/flow/kit.tcl
set ::clock_tree_built 1
# The views rule runs in the level's build folder.
if {![info exists ::env(BUILD_DIR)]} { set build [pwd] }

# write_timing_model counts a driving cell on the clock pin into every arc,
# so views.sdc has none. The data inputs get the functional SDC's back,
# which gives their arcs the input slew that sign-off times them with.
proc drive_data_inputs {} {
  foreach line [split [read [open [dict get $::sdc_files func]]] \n] {
    if {[regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $line -> options]} {
      set_driving_cell {*}$options [all_inputs -no_clocks]
    }
  }
}

proc read_parasitics {} {
  if {[info exists ::env(VIEW_SOURCE)]} {
    estimate_parasitics -placement
  } else {
    read_spef $::build/final.spef
  }
}

if {[info exists ::env(VIEW_SOURCE)]} {
  read_db $::env(VIEW_SOURCE)
  set_wire_estimates
} else {
  read_db $build/final.odb
}
read_sdc $build/views.sdc
drive_data_inputs
set_propagated_clock [all_clocks]
read_parasitics

write_timing_model -scene $::env(VIEW_CORNER) $build/${design}_$::env(VIEW_CORNER).lib

# The mean register latency behind the clock pin, which the top's tree
# must match, at this corner. The SS figure also goes where the engine's
# tree reads it.
set mean_latency [format %.1f [mean_clock_arrival clk $::env(VIEW_CORNER)]]
set files [list $build/${design}_latency_$::env(VIEW_CORNER).txt]
if {$::env(VIEW_CORNER) eq "slow"} { lappend files $build/${design}_latency.txt }
foreach file $files {
  set latency [open $file w]
  puts $latency $mean_latency
  close $latency
}

# The figure above is for an ideal edge at the pin, and the registers are
# clocked later the slower the edge that the top drives. The table gives
# the mean latency over a range of pin slews, for the top to read at the
# slew of its taps.
set table [open $build/${design}_latency_$::env(VIEW_CORNER).table w]
foreach slew {0 10 20 30 40 50 60 70 80} {
  set_input_transition $slew [get_ports clk]
  puts $table [format "%d %.1f" $slew [mean_clock_arrival clk $::env(VIEW_CORNER)]]
}
close $table
set_input_transition 0 [get_ports clk]

# Arcs with the level's derate. write_timing_model times the level without
# its set_timing_derate, so every arc is measured again here under the
# level's OCV, for a range of clock slews at the pin: for each input, the
# required time for setup (late data path against the early clock) and for
# hold (the reverse), with the register's own check as the library gives
# it; for each output, the late and the early arrival and slew at every
# load of the view's tables. The view keeps one clock-to-output arc, which
# takes the late values, so a top times it with no late derate and with the
# early derate of the level's settings (view_early_derate), which the
# early arrivals must bear out. The clock has no uncertainty here, as in
# the view.
if {[info exists view_top_sdcs]} {
  foreach sdc $view_top_sdcs {
    if {![regexp -line "^\\s*set_timing_derate -cell_delay -early $view_early_derate \\S+$" [read [open $sdc]]]} {
      error "abstract: $sdc does not give the $design views the early derate $view_early_derate"
    }
  }
}
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
set nominal $build/${design}_$::env(VIEW_CORNER)_nominal.lib
file rename -force $build/${design}_$::env(VIEW_CORNER).lib $nominal
# every output's tables over the loads of the first table template
if {![regexp {lu_table_template\(\w+\) \{[^\}]*index_1\("([^"]*)"\)} [read [open $nominal]] -> loads]} {
  error "abstract: no table template in $nominal"
}
set loads [lmap load [split $loads ,] { string trim $load }]
set clock_slews {0 20 40 60 80}
set inputs [lmap port [all_inputs -no_clocks] { if {[get_full_name $port] eq "clk"} continue; set port }]
set outputs [all_outputs]

proc worst_path {port transition side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  return [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
}
proc picoseconds {seconds} {
  if {abs($seconds) > 1e-6} { return - }
  return [format %.5f [expr {$seconds * 1e12}]]
}

set arcs_file $build/${design}_$::env(VIEW_CORNER)_arcs.tsv
set arcs [open $arcs_file w]
puts $arcs [join {kind port transition clock_slew_ps load_ff setup_or_late_ps hold_or_early_ps late_slew_ps early_slew_ps} \t]
foreach load $loads {
  # A load set after the parasitics is timed wrongly until they are read again.
  set_load $load $outputs
  read_parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    sta::find_requireds
    if {$load == [lindex $loads 0]} {
      foreach port $inputs {
        foreach transition {rise fall} {
          set late [worst_path $port $transition max]
          set early [worst_path $port $transition min]
          set setup [expr {$late eq "NULL" ? "-" : [picoseconds [expr {$period * 1e-12 - [$late required]}]]}]
          set hold [expr {$early eq "NULL" ? "-" : [picoseconds [$early required]]}]
          puts $arcs [join [list input [get_full_name $port] $transition $clock_slew - $setup $hold - -] \t]
        }
      }
    }
    foreach port $outputs {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach transition {rise fall} {
        set late [worst_path $port $transition max]
        set early [worst_path $port $transition min]
        if {$late eq "NULL" || $early eq "NULL"} {
          puts $arcs [join [list output [get_full_name $port] $transition $clock_slew $load - - - -] \t]
          continue
        }
        puts $arcs [join [list output [get_full_name $port] $transition $clock_slew $load [picoseconds [$late arrival]] \
          [picoseconds [$early arrival]] [picoseconds [$vertex slew $transition max]] [picoseconds [$vertex slew $transition min]]] \t]
      }
    }
  }
}
close $arcs
set_input_transition 0 [get_ports clk]
puts [exec python3 $root/scripts/view_arcs.py --nominal $nominal --arcs $arcs_file --early-derate $view_early_derate \
  --out $build/${design}_$::env(VIEW_CORNER).lib]

if {$::env(VIEW_CORNER) ne "slow"} { exit }

# Abstract. Every layer that the level routes is blocked over the whole
# block, except the reserved tracks of the level and of its hardened
# blocks, which the NIC's buses use. A slot reaches from the metal edge of
# the track below to that of the track above, so that a wire on the
# reserved track keeps its spacing. Above its routing layers the top has
# only its supply grid: the layer under the bumps is written as drawn, with
# the bump sites as the supply pins, and the layers below it are blocked.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} { return [string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .] }
proc rect {box} { return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;" }

# Intervals of {low high} within low..high that the given intervals leave free
proc interval_gaps {intervals low high} {
  set gaps {}
  set reach $low
  foreach span [lsort -integer -index 0 $intervals] {
    lassign $span from to
    if {$from > $reach} { lappend gaps [list $reach [expr {min($from, $high)}]] }
    set reach [expr {max($reach, $to)}]
    if {$reach >= $high} break
  }
  if {$reach < $high} { lappend gaps [list $reach $high] }
  return [lmap gap $gaps { if {[lindex $gap 1] > [lindex $gap 0]} { set gap } else continue }]
}

# The die without the given open boxes, as rectangles in bands along y
proc blocked_boxes {die_box openings} {
  lassign $die_box x1 y1 x2 y2
  set edges [list $y1 $y2]
  foreach box $openings { lappend edges [lindex $box 1] [lindex $box 3] }
  set edges [lsort -integer -unique [lmap edge $edges { expr {max($y1, min($y2, $edge))} }]]
  set boxes {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set open {}
    foreach box $openings {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} { lappend open [list [lindex $box 0] [lindex $box 2]] }
    }
    foreach gap [interval_gaps $open $x1 $x2] { lappend boxes [list [lindex $gap 0] $low [lindex $gap 1] $high] }
  }
  return $boxes
}

proc layer_level {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }

# the level's routing layers, and the supply layers above them
set top_level [layer_level [lindex $routing_layers end]]
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      dict lappend supply_boxes $net_name [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set routed_layers {}
set above_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  if {[$layer getRoutingLevel] <= [layer_level [lindex $routing_layers end]]} {
    lappend routed_layers [$layer getName]
  } else {
    lappend above_layers [$layer getName]
  }
}

# implant layers of the cells and blocks
set implant_layers {}
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT" && [$layer getName] ni $implant_layers} { lappend implant_layers [$layer getName] }
  }
}

# reserved tracks of the level, over the whole die
set openings [dict create]
set reserved_track_count 0
set layer [$tech findLayer $reserved_layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $layer]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set slot [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
set index 0
foreach track $tracks {
  if {$index % $reserved_every == 0} {
    if {$horizontal} {
      dict lappend openings $reserved_layer [list [$die xMin] [expr {$track - $slot}] [$die xMax] [expr {$track + $slot}]]
    } else {
      dict lappend openings $reserved_layer [list [expr {$track - $slot}] [$die yMin] [expr {$track + $slot}] [$die yMax]]
    }
    incr reserved_track_count
  }
  incr index
}
puts "abstract: $reserved_track_count reserved $reserved_layer tracks open"

# Slots that each hardened block's abstract leaves open, where its
# obstructions on a horizontal layer stop short of the block's height. The
# database holds the block's master as it was read for placement, so the
# block's current abstract is read here.
foreach hardened $hardened_blocks {
  set lef_file [lsearch -inline -glob $macro_lefs */$hardened.lef]
  set lines [split [read [open $lef_file]] \n]
  set in_macro 0
  set in_obstruction 0
  set block_obstructions {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 0 1] eq [list MACRO $hardened]} { set in_macro 1 }
    if {!$in_macro} continue
    switch -- [lindex $words 0] {
      SIZE { set block_size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]] }
      OBS { set in_obstruction 1 }
      END {
        if {$in_obstruction && [llength $words] == 1} { set in_obstruction 0 }
        if {[lindex $words 1] eq $hardened} { set in_macro 0 }
      }
      LAYER { set block_layer [lindex $words 1] }
      RECT {
        if {$in_obstruction} {
          dict lappend block_obstructions $block_layer [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
        }
      }
    }
  }
  lassign $block_size block_width block_height
  dict for {layer_name boxes} $block_obstructions {
    set block_layer [$tech findLayer $layer_name]
    if {[$block_layer getType] ne "ROUTING" || [$block_layer getDirection] ne "HORIZONTAL"} continue
    set spans {}
    foreach box $boxes { lappend spans [list [lindex $box 1] [lindex $box 3]] }
    set gaps [interval_gaps $spans 0 $block_height]
    if {[llength $gaps] == 0} continue
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $hardened} continue
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      if {$orient ni {R0 MX}} { error "abstract: [$inst getName] is $orient; only R0 and MX are handled" }
      foreach gap $gaps {
        lassign $gap low high
        if {$orient eq "MX"} { lassign [list [expr {$block_height - $high}] [expr {$block_height - $low}]] low high }
        dict lappend openings $layer_name [list $x [expr {$y + $low}] [expr {$x + $block_width}] [expr {$y + $high}]]
        incr count
      }
    }
    puts "abstract: $count $layer_name slots of the $hardened instances open"
  }
}

# Supply pins: the bump sites on the top's straps, from the bump sources of
# its sign-off configuration, or the level's own supply pins.
set supply_pins [dict create]
set bump_windows [dict create]
if {[info exists bump_pitch]} {
  set config [read [open $root/signoff/$design.toml]]
  foreach net_name {VDD VSS} {
    set start [string first "sources.$net_name = \[" $config]
    set end [string first "\n\]" $config $start]
    if {$start < 0 || $end < 0} { error "abstract: no $net_name sources in signoff/$design.toml" }
    set entries [string range $config $start $end]
    set straps [lmap box [dict get $supply_boxes $net_name] { if {[lindex $box 0] in $above_layers} { set box } else continue }]
    set on_strap [dict create]
    foreach {entry layer_name x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $entries] {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set found 0
      foreach strap $straps {
        lassign $strap strap_layer x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} continue
        if {$strap_layer eq $layer_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict lappend on_strap $strap $y
          set found 1
          break
        }
      }
      if {!$found} { error "abstract: $net_name source at [um $x] [um $y] is on no $layer_name strap" }
    }

    # Points of one strap less than a fifth of the bump pitch apart belong
    # to one bump: its pad, which the points span, is the pin.
    set bumps [dict create]
    dict for {strap ys} $on_strap {
      lassign $strap strap_layer x1 y1 x2 y2
      set ys [lsort -integer $ys]
      set first [lindex $ys 0]
      set last $first
      foreach y [concat [lrange $ys 1 end] [list Inf]] {
        if {$y ne "Inf" && $y - $last < $bump_pitch * $dbu / 5} { set last $y; continue }
        dict lappend bumps "$first $last" [list $strap_layer $x1 $first $x2 $last]
        dict lappend bump_windows $strap [list $first $last]
        set first $y
        set last $y
      }
    }
    # one port for each bump, the pads of both straps of its bus
    dict for {pad windows} $bumps {
      set windows [lsort -integer -index 1 $windows]
      set port {}
      set bus {}
      foreach window $windows {
        if {[llength $bus] && [lindex $window 1] - [lindex $bus end 3] > $bump_pitch * $dbu / 5} {
          lappend port $bus
          set bus {}
        }
        lappend bus $window
      }
      lappend port $bus
      foreach bus $port { dict lappend supply_pins $net_name $bus }
    }
    puts "abstract: $net_name [llength [dict get $supply_pins $net_name]] bump pins"
  }
} else {
  foreach net_name {VDD VSS} {
    set boxes {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    dict lappend supply_pins $net_name $boxes
  }
}

# write the abstract
set lef [open $build/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;\n  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

proc write_port {lef boxes} {
  puts $lef "    PORT"
  set current ""
  foreach box [lsort -index 0 $boxes] {
    if {[lindex $box 0] ne $current} {
      set current [lindex $box 0]
      puts $lef "      LAYER $current ;"
    }
    puts $lef "        [rect [lrange $box 1 4]]"
  }
  puts $lef "    END"
}

set signal_bterms [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_bterms] {
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE SIGNAL ;"
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  write_port $lef $boxes
  puts $lef "  END [$bterm getName]"
}
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;"
  foreach port [dict get $supply_pins $net_name] { write_port $lef $port }
  puts $lef "  END $net_name"
}

puts $lef "  OBS"
foreach layer_name $implant_layers {
  puts $lef "    LAYER $layer_name ;\n      [rect $die_box]"
}
foreach layer_name $routed_layers {
  puts $lef "    LAYER $layer_name ;"
  set open [expr {[dict exists $openings $layer_name] ? [dict get $openings $layer_name] : {}}]
  foreach box [blocked_boxes $die_box $open] { puts $lef "      [rect $box]" }
}
# A supply layer without bump sites stays blocked whole.
foreach layer_name $above_layers {
  puts $lef "    LAYER $layer_name ;"
  set straps {}
  foreach net_name {VDD VSS} {
    foreach box [dict get $supply_boxes $net_name] {
      if {[lindex $box 0] eq $layer_name && [dict exists $bump_windows $box]} { lappend straps $box }
    }
  }
  if {[llength $straps] == 0} {
    puts $lef "      [rect $die_box]"
    continue
  }
  foreach net_name {VDD VSS} {
    foreach box [dict get $supply_boxes $net_name] {
      if {[lindex $box 0] ne $layer_name} continue
      lassign $box name x1 y1 x2 y2
      set windows [expr {[dict exists $bump_windows $box] ? [dict get $bump_windows $box] : {}}]
      foreach gap [interval_gaps $windows $y1 $y2] { puts $lef "      [rect [list $x1 [lindex $gap 0] $x2 [lindex $gap 1]]]" }
    }
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "abstract: $build/$design.lef"
