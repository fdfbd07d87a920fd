# Both levels: hold delay cells and stronger drivers on the routed database,
# with only the nets whose pins changed routed again. Sourced by the repair
# stage once its swaps are done, with eco_insert_hold_margin and
# eco_insert_setup_guard (ps) set and the extracted parasitics loaded.

# Geometric connectivity of a routed net: every wire segment and via box on
# its layer, joined where they touch, and each pin must reach the same
# group. Returns the pins that do not. The router's patches only thicken
# shapes that are there already and are left out (the decoder cannot return
# them from Tcl).
proc eco_insert_open_pins {net} {
  set wire [$net getWire]
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        if {$orient ni {R0 MX MY R180}} { error "eco_insert: [$inst getName] has the orientation $orient" }
        lappend boxes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
      }
    }
    lappend terms [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms [list [$bterm getName] $boxes]
  }
  if {$wire eq "NULL"} {
    if {[llength $terms] < 2} { return {} }
    return [lmap term $terms { lindex $term 0 }]
  }

  # wire shapes, with the boxes of one via in one group from the start
  set shapes {}
  set parent {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set half [expr {[$layer getWidth] / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$previous ne ""} {
        lassign $previous x0 y0 extension0
        if {$y0 == $y} {
          set box [list [expr {min($x0 - $extension0, $x - $extension)}] [expr {$y - $half}] \
            [expr {max($x0 + $extension0, $x + $extension)}] [expr {$y + $half}]]
        } else {
          set box [list [expr {$x - $half}] [expr {min($y0 - $extension0, $y - $extension)}] \
            [expr {$x + $half}] [expr {max($y0 + $extension0, $y + $extension)}]]
        }
        lappend parent [llength $shapes]
        lappend shapes [list [$layer getName] {*}$box]
      }
      set previous [list $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      set first [llength $shapes]
      foreach box [$via getBoxes] {
        lappend parent $first
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set previous [list $x $y [expr {[$layer getWidth] / 2}]]
    }
  }

  # groups of touching shapes on one layer
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layer x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] other u1 v1 u2 v2
      if {$other ne $layer || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
      set a $i
      while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
      set b $j
      while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
      if {$a != $b} { lset parent $b $a }
    }
  }

  # the group that each pin touches
  set groups {}
  set open {}
  foreach term $terms {
    lassign $term name boxes
    set found ""
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      for {set i 0} {$i < $count && $found eq ""} {incr i} {
        lassign [lindex $shapes $i] other u1 v1 u2 v2
        if {$other ne $layer || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
        set found $i
        while {[lindex $parent $found] != $found} { set found [lindex $parent $found] }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      lappend open $name
    } else {
      dict lappend groups $found $name
    }
  }
  if {[dict size $groups] > 1} {
    foreach names [lrange [dict values $groups] 1 end] { lappend open {*}$names }
  }
  return $open
}

# Detailed routing runs in a session of its own, which writes the routed
# database. After a stop on DRT-1231 the router kept that attempt's partial
# wires and markers in the same session, and its second attempt ended with
# the first one's 217 violations.
if {[info exists ::env(ECO_INSERT_ROUTE)]} {
  source [file dirname [info script]]/$::env(LEVEL).tcl
  source $root/flow/kit.tcl
  read_db $::env(ECO_INSERT_ROUTE)
  set block [ord::get_db_block]
  set guided {}
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { lappend guided $net }
  }
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
  set drc_report $build/eco_insert_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  write_db $build/eco_inserted.odb

  # the router's own violation report must be empty, and each rerouted net
  # must join all of its pins
  if {![file exists $drc_report]} { error "eco_insert: $drc_report is missing" }
  set drc_count [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
  puts "eco_insert: $drc_count routing violations"
  if {$drc_count} { error "eco_insert: $drc_count routing violations in $drc_report" }
  set open_nets 0
  foreach net $guided {
    set open [eco_insert_open_pins $net]
    if {![llength $open]} continue
    puts "eco_insert: [$net getName] is open at [join $open {, }]"
    incr open_nets
  }
  if {$open_nets} { error "eco_insert: $open_nets rerouted nets are open" }
  puts "eco_insert: [llength $guided] rerouted nets, none open"
  exit
}

set eco_insert_start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_placed_timing before_insertion

# Delay cells with their delay (ps) at FF and SS, driving 0.72 fF from a
# 10 ps edge, from the kit's R views. The ordinary repair's dont_use list
# bars them.
set delay_cells {
  HB1xp67_ASAP7_75t_R 14.8 28.3
  HB2xp67_ASAP7_75t_R 21.7 42.2
  HB3xp67_ASAP7_75t_R 29.4 57.8
  HB4xp67_ASAP7_75t_R 37.8 74.8
}
set drive_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set changed_insts [dict create]
set inserted 0
set skipped {}

# Hold: a delay cell in front of each endpoint that misses the margin, the
# smallest that covers the miss and still leaves the endpoint's setup slack
# above the guard. A second round takes what the first left. Slack is read
# only after every path is expanded (the timer crashed otherwise). The cell
# goes at the pin rather than at the instance's origin, since an SRAM's
# origin can lie 36 um from its pin, and a delay cell that drove that far
# took 133 ps at SS.
for {set round 0} {$round < 2} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_insert_hold_margin]
  set misses {}
  foreach path_end $paths {
    lappend misses [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  set round_inserted 0
  foreach miss $misses {
    lassign $miss pin slack
    set pin_name [get_full_name $pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      lappend skipped "$pin_name (port)"
      continue
    }
    set need [expr {$eco_insert_hold_margin - $slack}]
    set setup_slack [get_property $pin slack_max]
    set choice ""
    foreach {master fast_delay slow_delay} $delay_cells {
      if {$setup_slack - $slow_delay < $eco_insert_setup_guard} break
      set choice $master
      if {$fast_delay >= $need} break
    }
    if {$choice eq ""} {
      lappend skipped "$pin_name (setup [format %.1f $setup_slack])"
      continue
    }
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set name eco_hold_$inserted
    insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    incr inserted
    incr round_inserted
  }
  puts "eco_insert: round $round, [llength $misses] hold endpoints under $eco_insert_hold_margin ps, $round_inserted delay cells"
  if {!$round_inserted} break
}

# insert_buffer appends a number to the names that it is given
set delay_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  dict set changed_insts [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend delay_nets [[$iterm getNet] getName] }
  }
}
puts "eco_insert: $inserted delay cells inserted, [llength $skipped] endpoints left"
foreach item $skipped { puts "  left: $item" }

# Slew: a buffer that drives a pin over its limit gets the next drive
# strength. Clock buffers keep theirs, since the tree is balanced with them.
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set resized 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $changed_insts [$driver getName]]} continue
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(.)$} [[$driver getMaster] getName] -> size vt]} continue
    set output_pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $output_pin clocks]]} continue
    set step [lsearch $drive_steps $size]
    if {$step < 0 || $step == [llength $drive_steps] - 1} continue
    replace_cell [get_cells [$driver getName]] [lindex $drive_steps $step+1]_ASAP7_75t_$vt
    dict set changed_insts [$driver getName] 1
    incr resized
  }
}
puts "eco_insert: $resized drivers resized for slew"
report_placed_timing inserted

# Legalization of the new and resized cells only: every other placed cell
# is locked meanwhile and placed again after.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_insts [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
pad_cells $block $padding_pin_count
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a changed cell loses its wires, and only those nets keep
# guides for the detailed router.
proc eco_insert_nets {block changed_insts} {
  set nets [dict create]
  dict for {name flag} $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc eco_insert_route_guides {block nets} {
  set_routing_layers -signal [join $::routing_layers -] -clock [join $::clock_layers -]
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
  set cleared 0
  foreach net [$block getNets] {
    if {[dict exists $nets [$net getName]]} continue
    $net clearGuides
    incr cleared
  }
  puts "eco_insert: guides kept for [dict size $nets] nets, cleared on $cleared"
}

set reroute_nets [eco_insert_nets $block $changed_insts]
dict for {name net} $reroute_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_insert: [dict size $reroute_nets] nets to route"
eco_insert_route_guides $block $reroute_nets

# The router can stop on a pin without access point next to a rerouted net
# (DRT-1231). The nets that it names then lose their wires too, and routing
# starts again from a new database.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  write_db $build/eco_insert_placed.odb
  file delete -force $build/eco_inserted.odb
  set route_log $build/eco_insert_route_$attempt.log
  set route_start [clock seconds]
  set ::env(ECO_INSERT_ROUTE) $build/eco_insert_placed.odb
  set failed [catch { exec openroad -exit -no_init $root/flow/eco_insert.tcl > $route_log 2>@1 }]
  unset ::env(ECO_INSERT_ROUTE)
  puts "eco_insert: routing attempt $attempt, [expr {[clock seconds] - $route_start}] s"
  set log_text [read [open $route_log]]
  if {!$failed && [file exists $build/eco_inserted.odb]} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log_text]
  if {![llength $pins]} { error "eco_insert: routing failed, see $route_log:\n[join [lrange [split $log_text \n] end-10 end] \n]" }
  set named 0
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 $slash-1]]] }
    if {$inst eq "NULL"} { error "eco_insert: DRT-1231 names $pin_name, which is not in the block" }
    set net [[$inst findITerm [string range $pin_name $slash+1 end]] getNet]
    if {$net eq "NULL" || [dict exists $reroute_nets [$net getName]]} continue
    puts "eco_insert: $pin_name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set reroute_nets [$net getName] $net
    incr named
  }
  if {!$named} { error "eco_insert: DRT-1231 names only nets that were routed again already" }
  eco_insert_route_guides $block $reroute_nets
}
if {$failed} { error "eco_insert: routing failed three times" }
puts [lindex [regexp -all -inline -line {^eco_insert: .*rerouted nets, none open$} $log_text] end]

# This session holds the placement but not the new wires: the stage must
# take eco_inserted.odb as its result rather than write its own database.
set eco_insert_database $build/eco_inserted.odb

# Timing on the rerouted wires, extracted in a session of its own, as the
# extractor rewrites the wires that it reads
set ::env(EXTRACT_DB) $eco_insert_database
set ::env(EXTRACT_SPEF) $build/eco_inserted.spef
exec openroad -exit -no_init $root/flow/extract.tcl > $build/eco_insert_extract.log 2>@1
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_inserted.spef
}
report_placed_timing after_insertion
set guarded 0
foreach net_name $delay_nets {
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack < $eco_insert_setup_guard} {
      puts "eco_insert: [get_full_name $pin] setup slack [format %.1f $slack] under the guard"
      incr guarded
    }
  }
}
if {$guarded} { error "eco_insert: $guarded delayed endpoints under the setup guard" }
puts "eco_insert: [expr {[clock seconds] - $eco_insert_start}] s"
