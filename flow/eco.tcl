# Both levels: repair on the routed wires' extracted parasitics, by swapping
# cells for their twins of another threshold flavour

source [file dirname [info script]]/$::env(LEVEL).tcl
# The sign-off tool reads clock pin slew at TT.
if {[info exists eco_clock_slew_limit]} { set flow_corners {slow typical fast} }
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/5_2_route.odb
set_wire_estimates
set ::clock_tree_built 1
read_sdc_strictly [dict get $sdc_files func]
time_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed database holds only the flavours that it uses, so the fastest
# one's layouts are read here.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_fast_flavour] eq "NULL"} {
  read_lef $kit/lef/asap7sc7p5t_28_${eco_fast_flavour}_1x_220121a.lef
}

# A port's net must carry the port's name, or the written netlist joins it
# to the net that does through the port. Placement once gave a port a new
# net behind its buffer, and repair buffers went between them; the names
# are swapped here.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port_name [$bterm getName]
  if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq $port_name} continue
  set other [$block findNet $port_name]
  set net_name [$net getName]
  if {$other ne "NULL" && ![$other rename ${net_name}_inner]} { error "eco: cannot rename the net $port_name" }
  if {![$net rename $port_name]} { error "eco: cannot give the port $port_name its net's name" }
  incr renamed
}
puts "eco: $renamed port nets renamed"

# Port buffers that drive nothing go, with the wires left without a second
# pin: placement buffered unread input ports too (34 in the slice). The
# tree builder's dummy loads drive nothing on purpose and stay.
set removed 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} continue
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
  }
  if {!$outputs || $loaded} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  incr removed
}
puts "eco: $removed port buffers that drive nothing removed"

# Extracted wires, read for each corner. The extractor rewrites the wires
# and drops the router's 106,000 patch shapes (the GDS then missed them), so
# it runs on a copy in a session of its own.
write_db $build/eco_edited.odb
set ::env(EXTRACT_DB) $build/eco_edited.odb
set ::env(EXTRACT_SPEF) $build/eco_routed.spef
exec openroad -exit -no_init $root/flow/extract.tcl > $build/eco_extract.log 2>@1
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_routed.spef
}
report_placed_timing extracted

# The L and R twins of a cell share their layout but for the threshold
# implant, so a swap between them leaves every wire and its parasitics
# valid. Buffers and larger cells would need the router again, which on a
# routed database reroutes the whole die, so a miss that a swap cannot mend
# stays for the reports. The resizer's own swap move crashed here (signal 11
# in the global router's addDirtyNet), so the swaps are made one by one.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# The trunk is matched first, since every later swap reads the clock
# arrivals that it sets (engine only): its columns, then the slice taps,
# then the register taps against the slices.
if {[info exists balance_taps] && [llength $balance_taps]} {
  source $root/flow/trunk_balance.tcl
  balance_trunk_taps $balance_taps $balance_flavours column
  balance_trunk_taps $balance_taps $balance_flavours
  if {[llength $balance_region_taps]} {
    set targets [balance_region_taps $balance_taps $balance_region_taps $balance_flavours $input_register_offset $balance_window]
    set skip [lmap gate $shallow_gates { string map {[ _ ] {} . _} $gate }]
    balance_tree_trim $targets $balance_window $input_register_offset $balance_flavours $skip
  }
  report_placed_timing balanced
}

# Clock pins: the sign-off tool holds the slew at every register's clock
# pin to 60 ps at TT, a corner that the repair reads nowhere else. The
# engine's sixth routing came to 60.03 ps on three registers of one leaf. A
# leaf buffer whose register pins come within eco_clock_slew_margin of the
# limit becomes its SL twin, whose edge is faster from the same layout.
if {[info exists eco_clock_slew_limit]} {
  set leaf_drivers [dict create]
  set worst_clock_slew 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # the report's body runs in a scope of its own, so the pin goes in by value
    sta::with_output_to_variable report [list report_slews -scenes typical -digits 2 [get_pins [$inst getName]/CLK]]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $report -> rise fall]} { error "no TT slew read at [$inst getName]/CLK: $report" }
    set slew [expr {max($rise, $fall)}]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {$slew < $eco_clock_slew_limit - $eco_clock_slew_margin} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { dict set leaf_drivers [[$load getInst] getName] [$load getInst] }
    }
  }
  set clock_slew_swaps 0
  dict for {name driver} $leaf_drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base]} continue
    replace_cell [get_cells $name] ${base}_ASAP7_75t_SL
    incr clock_slew_swaps
  }
  puts [format "eco: worst clock pin slew at TT %.2f ps, %d leaf buffers swapped to SL" $worst_clock_slew $clock_slew_swaps]
}

# The cells are chosen from every path first and swapped after, since a
# swap invalidates the paths that the timer returned. A path's points begin
# with its clock path, whose buffers stay as they are. The clocks and setup
# slack of a candidate are read only once every path is expanded: reading
# them between expansions crashed the timer (signal 6 in Path::prevArc).
proc swap_on_paths {paths from to guard} {
  set candidates {}
  foreach path_end $paths {
    set on_path {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp "^(.+)_ASAP7_75t_$from\$" [get_property $cell ref_name] -> base]} continue
      lappend on_path [list $pin $cell ${base}_ASAP7_75t_$to]
    }
    lappend candidates $on_path
  }
  set chosen [dict create]
  foreach on_path $candidates {
    foreach candidate $on_path {
      lassign $candidate pin cell master
      if {[llength [get_property $pin clocks]]} continue
      if {$guard ne "" && [get_property $pin slack_max] < $guard} continue
      dict set chosen [get_full_name $cell] [list $cell $master]
      if {$guard ne ""} break
    }
  }
  dict for {name swap} $chosen {
    replace_cell {*}$swap
  }
  return [dict size $chosen]
}

# Slew: the driver of each pin over its slew limit, a long wire from an R
# buffer as a rule, becomes its stronger L twin.
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slew_swaps 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base]} continue
    replace_cell [get_cells [$driver getName]] ${base}_ASAP7_75t_L
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers swapped for slew"

# Setup: every R cell on a path that misses setup at the slow corner
# becomes its faster L twin.
set setup_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  set swaps [swap_on_paths $paths R L ""]
  incr setup_swaps $swaps
  if {!$swaps} break
}
puts "eco: $setup_swaps cells swapped for setup"

# Setup still missed: every L cell on such a path becomes its SL twin, while
# the level's SL cells stay within their share.
set fast_limit [expr {int($eco_fast_share * [llength [$block getInsts]])}]
set fast_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set fast_cells 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_$eco_fast_flavour [[$inst getMaster] getName]]} { incr fast_cells }
  }
  if {$fast_cells >= $fast_limit} {
    puts "eco: $fast_cells $eco_fast_flavour cells reach the share of $fast_limit"
    break
  }
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  set swaps [swap_on_paths $paths L $eco_fast_flavour ""]
  incr fast_swaps $swaps
  if {!$swaps} break
}
puts "eco: $fast_swaps cells swapped to $eco_fast_flavour for setup"
report_placed_timing setup

# Hold: on each path that misses hold at the fast corner, the first L cell
# with setup slack to spare becomes its slower R twin, one cell a path in
# each round.
set hold_swaps 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
  set swaps [swap_on_paths $paths L R $eco_hold_setup_guard]
  incr hold_swaps $swaps
  if {!$swaps} break
}
puts "eco: $hold_swaps cells swapped for hold"

# every swap kept the cell's outline and pin shapes
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[llength [$block getInsts]] != [dict size $masters_before]} { error "eco: the cell count changed" }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} { error "eco: $name is new" }
  set before [dict get $masters_before $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [pin_shapes $before] ne [pin_shapes $after]} {
    error "eco: $name changed from [$before getName] to [$after getName], which differ in outline or pins"
  }
}

# A fresh read of the parasitics for the final figures: after a thousand
# swaps the session's own update read -818 ps of setup slack where a new
# session reads +3.5 ps on the same database.
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_routed.spef
}
report_placed_timing final
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1

# What the swaps left: hold endpoints under the insertion margin at FF, and
# pins over their slew limit. A level that sets eco_insert_hold_margin gets
# the insertion round on them (delay cells, stronger drivers, only the
# changed nets routed again), whose routed database is the stage's result.
set insert_hold 0
set insert_slew 0
if {[info exists eco_insert_hold_margin]} {
  set insert_hold [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $eco_insert_hold_margin]]
  sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set insert_slew [regexp -all -line {\(VIOLATED\)} $slew_report]
  puts "eco: $insert_hold hold endpoints under $eco_insert_hold_margin ps and $insert_slew slew violators left for the insertion round"
}
if {$insert_hold || $insert_slew} {
  source $root/flow/eco_insert.tcl
  file copy -force $eco_insert_database $build/5_3_eco.odb
} else {
  write_db $build/5_3_eco.odb
}
