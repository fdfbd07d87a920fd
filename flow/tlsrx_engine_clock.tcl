# Engine: balanced trunk along the spine, local trees to the slices' insertion

source $root/flow/slice_trunk.tcl

# Register regions: each register and clock gate goes to the register tap
# nearest in x. A gate counts where its registers are, and stands at their
# centre, at the root of their tree.
set region_xs {}
dict for {tap spec} $taps {
  if {![string match slices_* $tap]} { dict set region_xs $tap [lindex $spec 1] }
}
proc nearest_region {x} {
  set best ""
  foreach {tap tap_x} $::region_xs {
    if {$best eq "" || abs($x - $tap_x) < abs($x - [dict get $::region_xs $best])} { set best $tap }
  }
  return $best
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The registers that an input port's buffer drives take their own tree,
# input_register_offset from the others (see Clocking, Hold).
set input_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match $input_register_ports [$bterm getName]]} continue
  foreach iterm [loads_of [$bterm getNet]] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    foreach load [loads_of [[$buffer findITerm Y] getNet]] {
      if {[[$load getInst] isBlock] || [[$load getInst] findITerm CLK] eq "NULL"} continue
      dict set input_registers [[$load getInst] getName] 1
    }
  }
}

set region_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clktrunk_* [$inst getName]]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [$inst getLocation] x y
  set region [nearest_region $x]
  if {$input_register_offset != 0 && [dict exists $input_registers [$inst getName]]} {
    dict lappend region_sinks ${region}_inputs $iterm
  } else {
    dict lappend region_sinks $region $iterm
  }
}

# One tree per region for its free registers, one per clock gate. Each tree
# has a feed buffer and one padding buffer of its own after the region's
# shared padding, so that no net feeds both a gate or a tree buffer and
# registers.
set trees {}
set tree_nets {}
set pin_iterms {}
proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc tree_feed {tree region x y} {
  set net [clock_buffer $::tree_pad_buffer clkpad_${tree}_0 $x $y [dict get $::tap_nets $region]]
  return [clock_buffer $::tree_pad_buffer clkfeed_$tree [expr {$x + [dbu 1.0]}] $y $net]
}
dict for {tree iterms} $region_sinks {
  set region [regsub {_inputs$} $tree {}]
  set offset [expr {$tree eq $region ? 0.0 : $input_register_offset}]
  lassign [centre_of $iterms] x y
  set root [tree_feed $tree $region $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $root
  }
  dict set trees $tree [list $region [list clkpad_${tree}_0 clkfeed_$tree] [lmap iterm $iterms { pin_name $iterm }] $offset]
  foreach iterm $iterms { dict set pin_iterms [pin_name $iterm] $iterm }
  lappend tree_nets [$root getName]
}

# The gated clock moves to a net of a plain name, which the tree builder's
# net list can carry.
foreach gate $gates {
  set name [string map {\\ {} [ _ ] {} . _} [$gate getName]]
  set iterms [loads_of [[$gate findITerm GCLK] getNet]]
  set gated [clock_net clkgate_$name]
  foreach iterm [concat [list [$gate findITerm GCLK]] $iterms] {
    $iterm disconnect
    $iterm connect $gated
  }
  lassign [centre_of $iterms] x y
  lassign [row_site $x $y] sx sy orient
  $gate setOrient $orient
  $gate setLocation $sx $sy
  set region [nearest_region $x]
  set clock_iterm [$gate findITerm CLK]
  $clock_iterm disconnect
  $clock_iterm connect [tree_feed $name $region $x $y]
  dict set trees $name [list $region [list clkpad_${name}_0 clkfeed_$name] [lmap iterm $iterms { pin_name $iterm }] 0.0]
  foreach iterm $iterms { dict set pin_iterms [pin_name $iterm] $iterm }

  # A gate whose enable comes late from a port fires as little ahead of its
  # registers as can be: it drives one level of leaf buffers of its own.
  if {[string map {\\ {}} [$gate getName]] ni $shallow_gates} {
    lappend tree_nets [$gated getName]
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster $shallow_gate_cell]
  set order [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] 1] }]]
  set groups [expr {int(ceil([llength $order] / double($shallow_leaf_size)))}]
  set leaf_columns [expr {int(ceil(sqrt($groups / 2.0)))}]
  set leaf_rows [expr {int(ceil($groups / double($leaf_columns)))}]
  set per_row [expr {int(ceil([llength $order] / double($leaf_rows)))}]
  set leaf 0
  for {set row 0} {$row < $leaf_rows} {incr row} {
    set band [lrange $order [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set band [lsort -real -index 1 [lmap item $band { list [lindex $item 0] [lindex [[[lindex $item 0] getInst] getLocation] 0] }]]
    set per_leaf [expr {int(ceil([llength $band] / double($leaf_columns)))}]
    for {set start 0} {$start < [llength $band]} {incr start $per_leaf} {
      set members [lmap item [lrange $band $start [expr {$start + $per_leaf - 1}]] { lindex $item 0 }]
      lassign [centre_of $members] lx ly
      set leaf_net [clock_buffer $shallow_leaf_buffer clkleaf_${name}_$leaf $lx $ly $gated]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaf
    }
  }
  puts "[$gate getName]: [llength $iterms] registers on $leaf leaf buffers"
}
if {[llength [loads_of $clock_net]] != 1} { error "clock pins are left on the clock port's net" }

# No dummy loads: a leaf net with one is no longer a leaf for the clock-net
# rule, and the padding below balances the trees.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none \
  -dont_use_dummy_load

# The tree builder keeps its sink clusters within clock_cluster_diameter
# only loosely: on one placement a leaf buffer drove 17 registers over
# 145 x 19 um, and their clock pins saw 104 ps of slew at TT once routed.
# A net whose registers span more than clock_leaf_span (width plus height)
# is split along its longer side into parts of at most that span: the first
# part keeps the driver, moved to its centre, and each other part gets a
# like buffer at its centre, driven from the driver's input, so that every
# register keeps the same number of tree levels.
proc split_long_leaves {limit} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $::pin_iterms [pin_name $iterm]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || [llength $registers] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set xs [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / [dbu 1.0]}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [dbu 1.0]}]
    if {$width + $height <= $limit} continue
    set parts [expr {int(ceil(($width + $height) / double($limit)))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lmap item [lsort -integer -index 1 [lmap iterm $registers { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]] { lindex $item 0 }]
    set size [expr {int(ceil([llength $order] / double($parts)))}]
    set input [[$driver findITerm A] getNet]
    set master [[$driver getMaster] getName]
    for {set part 0} {$part * $size < [llength $order]} {incr part} {
      set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lassign [centre_of $members] x y
      if {$part == 0} {
        lassign [row_site $x $y] sx sy orient
        $driver setOrient $orient
        $driver setLocation $sx $sy
        continue
      }
      set output [clock_buffer $master clksplit_$::leaf_split_count $x $y $input]
      incr ::leaf_split_count
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr splits
  }
  return $splits
}
# Parts of equal count can still span too much where the registers bunch,
# so the split repeats on its own parts.
proc split_all_long_leaves {limit} {
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set splits [split_long_leaves $limit]
    if {!$splits} { return $total }
    incr total $splits
  }
  error "clock nets still span more than $limit um after four rounds of splits"
}
set leaf_split_count 0
puts "[split_all_long_leaves $clock_leaf_span] clock nets split, whose registers spanned more than $clock_leaf_span um"

# Padding to the slices' insertion: every tree's mean register arrival at
# SS must equal the slices' pin arrival plus their insertion delay. A
# region's trees share the padding that all of them need, right after the
# tap. Each tree takes the rest in whole buffers ahead of its feed, and the
# flavours of its own buffers trim the last picoseconds.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc slow_arrivals {} {
  estimate_parasitics -placement
  set table {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set table [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $table
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set slice_pins [lmap iterm $block_clocks { pin_name $iterm }]

# the slices' mean register arrival: each pin's arrival plus the insertion
# at its slew
proc slice_insertions {} {
  return [lmap pin $::slice_pins { slice_insertion_at [get_property [get_pins $pin] slew_max] }]
}
proc slice_target {arrivals} {
  return [mean [lmap pin $::slice_pins insertion [slice_insertions] { expr {[dict get $arrivals $pin] + $insertion} }]]
}

# a buffer after the driver of net: it takes over all of the net's loads
proc buffer_after {master name net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  set loads [loads_of $net]
  set output [clock_buffer $master $name [expr {$x + [dbu 1.0]}] $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}
# a buffer ahead of inst's input
proc buffer_before {master name inst} {
  set iterm [$inst findITerm A]
  set input [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  $iterm connect [clock_buffer $master $name [expr {$x - [dbu 1.0]}] $y $input]
}

proc tree_needs {target arrivals} {
  set needs {}
  dict for {tree spec} $::trees {
    lassign $spec region chain pins offset
    dict set needs $tree [expr {$target + $offset - [mean [lmap pin $pins { dict get $arrivals $pin }]]}]
  }
  return $needs
}
set pad_count 0
set arrivals [slow_arrivals]
set target [slice_target $arrivals]
set region_need {}
dict for {tree need} [tree_needs $target $arrivals] {
  set region [lindex [dict get $trees $tree] 0]
  if {![dict exists $region_need $region] || $need < [dict get $region_need $region]} { dict set region_need $region $need }
}
dict for {region need} $region_need {
  set net [dict get $tap_nets $region]
  for {set pad 0} {$pad < int(floor(($need - $pad_reserve) / $pad_delay))} {incr pad} {
    set net [buffer_after $pad_buffer clkpad_${region}_shared_$pad $net]
    incr pad_count
  }
}

for {set round 0} {$round < $pad_rounds} {incr round} {
  set arrivals [slow_arrivals]
  set target [slice_target $arrivals]
  set changed 0
  dict for {tree need} [tree_needs $target $arrivals] {
    lassign [dict get $trees $tree] region chain pins offset
    if {$need > 0.6 * [dict get $pad_trim_buffers $tree_pad_buffer]} {
      set name clkpad_${tree}_[llength $chain]
      buffer_before $tree_pad_buffer $name [$block findInst [lindex $chain 0]]
      dict set trees $tree [list $region [linsert $chain 0 $name] $pins $offset]
      incr pad_count
      incr changed
      continue
    }
    if {abs($need) <= $pad_tolerance} continue
    set best ""
    set best_error [expr {abs($need)}]
    foreach name $chain {
      set inst [$block findInst $name]
      set current [dict get $pad_trim_buffers [[$inst getMaster] getName]]
      dict for {master delay} $pad_trim_buffers {
        set error [expr {abs($need - ($delay - $current))}]
        if {$error < $best_error - 1.0} {
          set best [list $inst $master]
          set best_error $error
        }
      }
    }
    if {$best ne ""} {
      lassign $best inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
  }
  if {!$changed} break
}

# The tree builder can hang a register on a net of an upper level of its
# tree, beside the next level's buffers, which clocks it about 30 ps ahead.
# In the third routing one such column register stood 41 ps ahead of the
# slices' mean once routed. The registers of such a net move behind a
# buffer of their own, and the net then feeds buffers only.
set early_count 0
for {set early_round 0} {$early_register_limit ne "" && $early_round < 3} {incr early_round} {
  set arrivals [slow_arrivals]
  set target [slice_target $arrivals]
  set early_nets {}
  dict for {tree spec} $trees {
    lassign $spec region chain pins offset
    foreach pin $pins {
      if {$target + $offset - [dict get $arrivals $pin] <= $early_register_limit} continue
      dict set early_nets [[[dict get $pin_iterms $pin] getNet] getName] 1
    }
  }
  if {![dict size $early_nets]} break
  foreach name [dict keys $early_nets] {
    set net [$block findNet $name]
    set registers {}
    foreach iterm [loads_of $net] {
      if {[dict exists $pin_iterms [pin_name $iterm]]} { lappend registers $iterm }
    }
    lassign [centre_of $registers] x y
    set output [clock_buffer $tree_pad_buffer clkpad_early_$early_count $x $y $net]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
    }
    incr early_count
  }
}
puts "$early_count buffers behind leaves that clock registers early"
puts "[split_all_long_leaves $clock_leaf_span] clock nets split after that"

# report: the slices' pins, and each tree against the target
set arrivals [slow_arrivals]
set pin_times [lmap pin $slice_pins { dict get $arrivals $pin }]
set target [slice_target $arrivals]
puts [format "slice pins at %s ps, slice insertion %s ps, target %.1f ps, %d padding buffers after %d rounds" \
  [join [lmap value $pin_times { format %.1f $value }] {, }] [join [lmap value [slice_insertions] { format %.1f $value }] {, }] \
  $target $pad_count $round]
dict for {tree spec} $trees {
  lassign $spec region chain pins offset
  set times [lmap pin $pins { dict get $arrivals $pin }]
  puts [format "  %-40s %-12s %5d registers, mean %+6.1f ps, %+6.1f to %+6.1f ps from the target" $tree $region [llength $pins] \
    [expr {[mean $times] - $target}] [expr {[tcl::mathfunc::min {*}$times] - $target}] [expr {[tcl::mathfunc::max {*}$times] - $target}]]
}
