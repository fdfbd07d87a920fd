# Flow slice: the register tree from the clock pin, with the macros on leaves of their own

# No wider rule on the upper clock nets: the global router gave it up net by
# net under congestion, each time with another 50 rounds. No dummy loads
# either: each one made its leaf net an upper net for the clock-net rule
# (367 nets and 13,087 of the third routing's 17,220 exceptions).
set gate_clustering {}
if {[info exists clock_gate_cluster_size]} {
  set gate_clustering [list -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$gate_clustering \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# The tree builder now and then hangs a register or a clock gate on a leaf
# far from it: at the engine three registers stood 200 um east of their leaf,
# behind one repair buffer, at 221 ps of clock slew. A clock pin farther than
# clock_sink_reach from the buffer that feeds it moves to the nearest leaf of
# the same tree, and a repair buffer left without loads goes.
if {[info exists clock_sink_reach]} {
  set reach [expr {round($clock_sink_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }
  # the tree a buffer belongs to, from the name of the first tree buffer at
  # or above it (repair buffers on the way up are named wire*)
  proc tree_of {inst} {
    while {$inst ne "" && [string match wire* [$inst getName]]} {
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {$inst ne "" && [regexp {^(?:clkbuf_leaf_\d+|clkbuf_near_\d+|delaybuf_\d+|clkbuf(?:_\d+)+|clkbuf_regs_\d+)_(.+)$} [$inst getName] -> tree]} {
      return $tree
    }
    return ""
  }
  set tree_leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} { dict lappend tree_leaves $tree $inst }
  }
  set moved 0
  set copied 0
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $reach} continue
    set tree [tree_of $driver]
    if {$tree eq "" || ![dict exists $tree_leaves $tree]} continue
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $tree_leaves $tree] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # With no leaf of the tree in reach, a copy of the nearest one stands
    # beside the pin, on the same branch.
    if {$best_distance > $reach} {
      set copy ""
      if {[dict exists $copies $best]} {
        foreach candidate [dict get $copies $best] {
          lassign [$candidate getLocation] cx cy
          if {abs($x - $cx) + abs($y - $cy) <= $reach} { set copy $candidate }
        }
      }
      if {$copy eq ""} {
        incr copied
        set copy [odb::dbInst_create $block [$best getMaster] clkbuf_near_${copied}_$tree]
        set copy_net [odb::dbNet_create $block clknet_near_${copied}_$tree]
        $copy_net setSigType CLOCK
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$best findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        dict lappend copies $best $copy
      }
      set best $copy
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }

  # repair buffers left without loads
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts "clock pins moved to a nearer leaf: $moved, leaf copies added: $copied, repair buffers removed: $removed"
}

# Each macro gets a leaf buffer of its own, beside the register leaf
# nearest to its clock pins and driven from the same branch, so that it is
# clocked with the registers that it talks to. Its pins are too heavy to
# hang on a register leaf: two of them doubled one leaf's load.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  lappend leaves [list $inst {*}[$inst getLocation]]
}
if {[llength $macro_clocks] && ![llength $leaves]} { error "no leaf buffer of the register tree found" }
set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro pins} $macro_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf inst lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set branch ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set branch [$iterm getNet] }
  }
  set name [string map {. _ / _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  lassign [$best getLocation] lx ly
  $buffer setLocation [expr {round($lx + 0.8 * ($x - $lx))}] [expr {round($ly + 0.8 * ($y - $ly))}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $branch }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $pins { $iterm connect $net }
  puts [format "%s: %d clock pins on %s, from the branch of %s, %.1f um away" [$macro getName] [llength $pins] \
    [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

