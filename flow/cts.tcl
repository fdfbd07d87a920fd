# Both levels: clock tree, then timing repair against the propagated clock

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/place_common.tcl
source $root/flow/checks.tcl
read_db $build/3_3_place.odb
set_wire_estimates
read_sdc_strictly [dict get $sdc_files func]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
if {[info exists hold_cells]} { unset_dont_use $hold_cells }

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave the
# clock net here and join the register tree once it is built.
# Placement repair may have buffered the clock net as a long wire. Those
# buffers go, so that the tree starts at the pin.
set clock_net [[$block findBTerm clk] getNet]
set placement_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend placement_buffers [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend nets [$output getNet] }
    }
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "placement buffers removed from the clock net: [llength $placement_buffers]"

# The engine's slices leave it too: they get a trunk of their own below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
set block_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend block_clocks $iterm
  } else {
    lappend macro_clocks $iterm
  }
  $iterm disconnect
}
puts "macro clock pins off the tree: [llength $macro_clocks], hardened blocks: [llength $block_clocks]"

# No wider rule on the upper clock nets: the global router gave it up net by
# net under congestion, each time with another 50 rounds.
set gate_clustering {}
if {[info exists clock_gate_cluster_size]} {
  set gate_clustering [list -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$gate_clustering \
  -repair_clock_nets -apply_ndr none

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

# From here the port budgets follow the tree's mean register latency.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[llength $block_clocks]} {
  source $root/flow/slice_trunk.tcl
}
read_sdc_strictly [dict get $sdc_files func]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_placed_timing tree
write_db $build/4_0_tree.odb
if {[info exists ::env(TREE_ONLY)]} { exit }

repair_design
repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_placed_timing repaired

pad_cells $block $padding_pin_count
detailed_placement
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_placed_timing placed
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
write_db $build/4_1_cts.odb
