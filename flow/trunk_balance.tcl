# Engine: trunk balance on the routed wires, by threshold swaps of the
# trunk's own buffers, sourced by the repair stage with the extracted
# parasitics loaded.
#
# The routers draw the minimum-width trunk differently with every netlist,
# so the columns' slice pins land several ps apart however the trunk is
# placed. A buffer's L, R and SL twins share their layout, so a swap moves a
# tap without touching a wire (about +8 ps a buffer from L to R, -4.5 ps
# from L to SL at SS), and the parasitics stay valid. We time every flavour
# combination of each tap and pick one common arrival for all taps. Among
# the near-best matches the one with the fewest swaps is taken, and of those
# the one nearest the latest tap.

# Level one of the trunk is balanced first, the same way: each column's
# branch carries its slice tap and its register tap, and on the split-leaf
# run the middle column's branch, which runs out and back beside the others,
# came out of routing about 20 ps late on both. A swap there moves the
# column's slices and registers together.

# mean slice pin arrival of a tap, late and rising
proc balance_tap_arrival {tap} {
  set sum 0.0
  set count 0
  foreach pin [balance_tap_pins $tap] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
      error "trunk balance: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc balance_tap_pins {tap} {
  set driver [get_cells -quiet clktap_${tap}_end]
  if {![llength $driver]} { error "trunk balance: the tap $tap has no clktap_${tap}_end" }
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
  }
  if {![llength $pins]} { error "trunk balance: the tap $tap drives no macro clock pin" }
  return $pins
}

proc balance_flavour_master {cell flavour} {
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> base]} {
    error "trunk balance: [get_full_name $cell] is no kit cell"
  }
  return ${base}_ASAP7_75t_$flavour
}

# flavour combinations, as lists of masters
proc balance_combinations {cells flavours} {
  set combinations {{}}
  foreach cell $cells {
    set next {}
    foreach combination $combinations {
      foreach flavour $flavours {
        lappend next [concat $combination [list [balance_flavour_master $cell $flavour]]]
      }
    }
    set combinations $next
  }
  return $combinations
}

proc balance_apply {cells masters} {
  foreach cell $cells master $masters {
    if {[get_property $cell ref_name] ne $master} { replace_cell $cell $master }
  }
}

# the buffers of a group, in name order: a slice tap's own, or a column's
# branch of level one (tap slices_N gives column N)
proc balance_group_cells {tap level} {
  if {$level eq "column"} {
    if {![regexp {^slices_([0-9]+)$} $tap -> column]} { error "trunk balance: $tap is no slice tap" }
    set pattern clktrunk_column${column}_*
  } else {
    set pattern clktap_${tap}_*
  }
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} { error "trunk balance: no buffers $pattern" }
  return [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $cells]
}

proc balance_trunk_taps {taps flavours {level tap}} {
  # arrivals of every combination
  set tables {}
  set before {}
  set latest ""
  foreach tap $taps {
    set cells [balance_group_cells $tap $level]
    set base [lmap cell $cells { get_property $cell ref_name }]
    set arrival [balance_tap_arrival $tap]
    dict set before $tap $arrival
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    set table {}
    foreach masters [balance_combinations $cells $flavours] {
      balance_apply $cells $masters
      lappend table [list [balance_tap_arrival $tap] $masters]
    }
    balance_apply $cells $base
    dict set tables $tap [list $cells $base $table]
  }
  puts [format "trunk balance: %s level, taps before %s" $level [join [lmap tap $taps { format "%s %.1f" $tap [dict get $before $tap] }] ", "]]

  # best common arrival, each tap with its nearest combination
  set choices {}
  set candidates {}
  dict for {tap entry} $tables {
    foreach row [lindex $entry 2] { lappend candidates [lindex $row 0] }
  }
  foreach target $candidates {
    set worst 0.0
    set picks {}
    dict for {tap entry} $tables {
      lassign $entry cells base table
      set best ""
      foreach row $table {
        lassign $row arrival masters
        set miss [expr {abs($arrival - $target)}]
        set swaps [llength [lmap m $masters b $base { if {$m eq $b} continue; set m }]]
        if {$best eq "" || $miss < [lindex $best 0] - 0.05 || ($miss < [lindex $best 0] + 0.05 && $swaps < [lindex $best 1])} {
          set best [list $miss $swaps $masters $arrival]
        }
      }
      set worst [expr {max($worst, [lindex $best 0])}]
      dict set picks $tap $best
    }
    set total [tcl::mathop::+ 0 {*}[lmap {tap pick} $picks { lindex $pick 1 }]]
    lappend choices [list $worst [expr {abs($target - $latest)}] $target $picks $total]
  }
  set best_worst [tcl::mathfunc::min {*}[lmap choice $choices { lindex $choice 0 }]]
  set chosen ""
  foreach choice $choices {
    if {[lindex $choice 0] > $best_worst + 0.3} continue
    if {$chosen eq "" || [lindex $choice 4] < [lindex $chosen 4]
        || ([lindex $choice 4] == [lindex $chosen 4] && [lindex $choice 1] < [lindex $chosen 1])} { set chosen $choice }
  }
  lassign $chosen worst distance target picks
  puts [format "trunk balance: common arrival %.1f ps (SS), every tap within %.1f ps of it" $target $worst]

  set swaps 0
  dict for {tap pick} $picks {
    lassign [dict get $tables $tap] cells base
    set masters [lindex $pick 2]
    foreach cell $cells master $masters old $base {
      if {$master eq $old} continue
      replace_cell $cell $master
      puts "trunk balance: [get_full_name $cell] becomes $master"
      incr swaps
    }
  }
  set figures [lmap tap $taps { format "%s %.1f" $tap [balance_tap_arrival $tap] }]
  puts "trunk balance: $level level, taps after: [join $figures {, }]"
  puts "trunk balance: $swaps $level buffers swapped"
  return $swaps
}

# Register taps against the slices. The trees below each register tap were
# built to the slices' arrival on placement estimates, and on the split-leaf
# run whole regions came out of routing 27 ps early to 21 ps late against
# it. Once the slices are balanced, each register tap's own three buffers
# take the flavour combination that puts its registers, midway between
# early and late as flat timing reads them, furthest inside the top's
# window around the slices' mean at SS and at FF (the input registers
# counted at their offset), and of those the one whose mean at SS lies
# nearest it. A run balanced at SS alone met every window there and missed
# the late side at FF by 0.3 ps, since the flavours' delays scale apart
# from SS to FF.

# latency of a clock pin at each corner, midway between early and late (ps)
proc balance_latencies {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "trunk balance: no slow arrival of clk at [get_full_name $pin]" }
  set found {}
  dict for {corner seconds} [dict get $times clk] { dict set found $corner [expr {$seconds * 1e12}] }
  return $found
}

# slew at a pin at one corner, the later of rise and fall (ps)
proc balance_slew {pin corner} {
  sta::with_output_to_variable report [list report_slews -scenes $corner -digits 2 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $report -> rise fall]} {
    error "trunk balance: no $corner slew read at [get_full_name $pin]: $report"
  }
  return [expr {max($rise, $fall)}]
}

# the slices' mean register arrival at each corner that the slice's views
# give: pin arrival plus the insertion at its slew
proc balance_slice_means {taps} {
  set corners slow
  if {[info exists ::slice_insertion_table_fast]} { lappend corners fast }
  set means {}
  foreach corner $corners {
    set sum 0.0
    set count 0
    foreach tap $taps {
      foreach pin [balance_tap_pins $tap] {
        set latency [dict get [balance_latencies $pin] $corner]
        set sum [expr {$sum + $latency + [slice_insertion_at [balance_slew $pin $corner] $corner]}]
        incr count
      }
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

# register clock pins below a buffer, each with its tree's offset
proc balance_region_pins {start input_offset} {
  set block [ord::get_db_block]
  set pins {}
  set front [list [list [$block findInst $start] 0.0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item cell offset
      if {[regexp {^clkfeed_.*_inputs$} [$cell getName]]} { set offset $input_offset }
      set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        set master [$sink getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match ICG* $name] && [[$load getMTerm] getName] eq "CLK"} {
          lappend next [list $sink $offset]
        } elseif {[$master isSequential] && [[$load getMTerm] getName] eq "CLK"} {
          lappend pins [list [get_pins [string map {\\ {}} [$sink getName]]/CLK] $offset]
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
          lappend next [list $sink $offset]
        }
      }
    }
    set front $next
  }
  if {![llength $pins]} { error "trunk balance: no registers below $start" }
  return $pins
}

# a region against the targets of each corner: {excess mean earliest latest
# fast_earliest fast_latest}, where excess is how far its registers reach
# beyond the window at either corner (0 inside it) and the rest are against
# the target (the fast figures empty without a fast target)
proc balance_region_fit {pins targets window} {
  lassign $window ahead behind
  sta::worst_slack_cmd max
  set sums {}
  set earliest {}
  set latest {}
  foreach item $pins {
    lassign $item pin offset
    set times [balance_latencies $pin]
    dict for {corner target} $targets {
      set time [dict get $times $corner]
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time - $offset}]
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} { dict set earliest $corner $time }
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
    }
  }
  set excess 0.0
  dict for {corner target} $targets {
    set excess [expr {max($excess, ($target - $ahead) - [dict get $earliest $corner], [dict get $latest $corner] - ($target + $behind))}]
  }
  set slow [dict get $targets slow]
  set fit [list $excess [expr {[dict get $sums slow] / [llength $pins] - $slow}] \
    [expr {[dict get $earliest slow] - $slow}] [expr {[dict get $latest slow] - $slow}]]
  if {[dict exists $targets fast]} {
    set fast [dict get $targets fast]
    lappend fit [expr {[dict get $earliest fast] - $fast}] [expr {[dict get $latest fast] - $fast}]
  } else {
    lappend fit {} {}
  }
  return $fit
}

proc balance_region_taps {slice_taps region_taps flavours input_offset window} {
  sta::worst_slack_cmd max
  set targets [balance_slice_means $slice_taps]
  dict for {corner target} $targets {
    puts [format "trunk balance: slices' mean register arrival %.1f ps (%s)" $target [dict get {slow SS fast FF} $corner]]
  }
  set swaps 0
  foreach tap $region_taps {
    set pins [balance_region_pins clktap_${tap}_end $input_offset]
    set cells [balance_group_cells $tap tap]
    set base [lmap cell $cells { get_property $cell ref_name }]
    set before [balance_region_fit $pins $targets $window]
    set best ""
    foreach masters [balance_combinations $cells $flavours] {
      balance_apply $cells $masters
      set fit [balance_region_fit $pins $targets $window]
      set key [list [expr {round([lindex $fit 0] * 2) / 2.0}] [expr {abs([lindex $fit 1])}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
          || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
        set best [list $key $masters $fit]
      }
    }
    lassign $best key masters after
    balance_apply $cells $masters
    foreach master $masters old $base { if {$master ne $old} { incr swaps } }
    puts [format "trunk balance: %-12s %5d registers, mean %+6.1f ps, %+6.1f to %+6.1f ps before; %+6.1f ps, %+6.1f to %+6.1f ps after (SS)" \
      $tap [llength $pins] {*}[lrange $before 1 3] {*}[lrange $after 1 3]]
    if {[lindex $after 4] ne ""} {
      puts [format "trunk balance: %-12s %5d registers, %+6.1f to %+6.1f ps before; %+6.1f to %+6.1f ps after (FF)" \
        $tap [llength $pins] {*}[lrange $before 4 5] {*}[lrange $after 4 5]]
    }
  }
  puts "trunk balance: $swaps register tap buffers swapped"
  return $targets
}

# Trees against the window. A region's trees share its tap, and one gate's
# tree can still stand outside the window when the others are inside it: on
# the run with the slew-aware tree stage, one output queue entry's registers
# stood 23.5 ps behind the slices' mean in flat timing with the rest of the
# east end inside. Each tree whose registers reach outside the window has its
# own buffers (its feed and its own padding, not the region's shared
# padding) swapped one at a time, each time the swap that brings it furthest
# in, while that gains at least 0.5 ps. The gates in skip, which fire as late
# as they can for their enables, are left alone.
proc balance_tree_trim {targets window input_offset flavours skip} {
  set block [ord::get_db_block]
  set swaps 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkfeed_(.+)$} [$inst getName] -> tree] || $tree in $skip} continue
    set offset [expr {[string match *_inputs $tree] ? $input_offset : 0.0}]
    set pins [lmap item [balance_region_pins [$inst getName] 0.0] { list [lindex $item 0] $offset }]
    set fit [balance_region_fit $pins $targets $window]
    if {[lindex $fit 0] == 0.0} continue
    set cells [list [get_cells [$inst getName]]]
    foreach cell [get_cells -quiet clkpad_${tree}_*] {
      if {[regexp "^clkpad_${tree}_\[0-9\]+\$" [get_full_name $cell]]} { lappend cells $cell }
    }
    set before $fit
    while {[lindex $fit 0] > 0.0} {
      set best ""
      foreach cell $cells {
        set master [get_property $cell ref_name]
        foreach flavour $flavours {
          set other [balance_flavour_master $cell $flavour]
          if {$other eq $master} continue
          replace_cell $cell $other
          set trial [balance_region_fit $pins $targets $window]
          replace_cell $cell $master
          if {[lindex $trial 0] < [lindex $fit 0] - 0.5 && ($best eq "" || [lindex $trial 0] < [lindex $best 2 0])} {
            set best [list $cell $other $trial]
          }
        }
      }
      if {$best eq ""} break
      lassign $best cell other fit
      replace_cell $cell $other
      incr swaps
    }
    puts [format "trunk balance: tree %-42s %5d registers, %+6.1f to %+6.1f ps before; %+6.1f to %+6.1f ps after (SS)" \
      $tree [llength $pins] {*}[lrange $before 2 3] {*}[lrange $fit 2 3]]
    if {[lindex $fit 4] ne ""} {
      puts [format "trunk balance: tree %-42s %5d registers, %+6.1f to %+6.1f ps before; %+6.1f to %+6.1f ps after (FF)" \
        $tree [llength $pins] {*}[lrange $before 4 5] {*}[lrange $fit 4 5]]
    }
  }
  puts "trunk balance: $swaps tree buffers swapped"
  return $swaps
}
