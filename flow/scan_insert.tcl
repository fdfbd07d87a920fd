# Scan flops: every DFFHQN becomes the SDFH of the same drive, with its scan
# enable on scan_en. The chains are stitched after global placement.

proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan flop SDFH${drive}_ASAP7_75t_$vt" }
    # The scan twin has two more pins, so it replaces the flop under its name.
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
  }
  set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
  if {$plain} { error "$plain flops have no scan twin" }
  return $swapped
}

# Chains by location, each from its scan_in pin to its scan_out pin. With
# both pins on one edge (order serpentine) the flops are cut into strips by
# x and each chain runs up the west half of its strip and down the east
# half. With scan_in on the west edge and scan_out on the east (order
# west_east) they are cut into bands by y and each chain runs west to east.
proc stitch_scan_chains {block chain_count chain_limit order} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  if {$total && $chain_count < 1} { error "no free scan_in port for $total scan flops" }
  set longest [expr {$chain_count ? ($total + $chain_count - 1) / $chain_count : 0}]
  if {$longest > $chain_limit} {
    error "$total scan flops in $chain_count chains make chains of $longest flops, more than $chain_limit"
  }
  set flops [lsort -integer -index [expr {$order eq "west_east" ? 2 : 1}] $flops]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    if {$order eq "west_east"} {
      set order_flops [lsort -integer -index 1 $strip]
    } else {
      set half [expr {[llength $strip] / 2}]
      set order_flops [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                             [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    }
    # A chain never ends on the first stage of a synchronizer.
    if {[string match *first_stage* [[lindex $order_flops end 0] getName]] && [llength $order_flops] > 1} {
      set order_flops [concat [lrange $order_flops 0 end-2] [list [lindex $order_flops end] [lindex $order_flops end-1]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in\[$chain\] or scan_out\[$chain\] port" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach entry $order_flops {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    # The port leaves its tie-off, and the tie or buffer that drove only the
    # port goes with it.
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      if {[regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      odb::dbNet_destroy $tie
    }
    $scan_out connect $previous
    lappend lengths [llength $order_flops]
  }
  return $lengths
}

# Chains again once the tree is built, leaf net by leaf net. A shift path
# between two registers on one leaf net has no skew but the leaf wire's, so
# it holds at FF without delay cells; on the location order about 7,000 of
# the slice's 9,452 hold buffers sat on scan inputs, behind paths that crossed
# leaves up to 43 ps apart. Each chain keeps its ports and takes a run of
# whole leaves, up the west half of its strip and down the east half
# (serpentine) or from west to east (west_east).
proc restitch_scan_chains {block chain_count order} {
  set head_nets {}
  set tail_pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in\[$chain\] or scan_out\[$chain\] port" }

    # a port buffer, where there is one, stays at the head and the tail
    set head [$scan_in getNet]
    set loads [$head getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend head_nets $head
    set tail [$scan_out getNet]
    set tail_pin $scan_out
    foreach iterm [$tail getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { set tail_pin [$inst findITerm A] }
    }
    lappend tail_pins $tail_pin
  }

  # every scan input leaves its net, and a buffer left driving nothing goes
  set flops {}
  set orphans {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL"} { lappend orphans $net }
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
  }
  set removed 0
  while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]] || [lsearch -exact $head_nets $net] >= 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend orphans $input }
    incr removed
  }
  foreach tail_pin $tail_pins {
    $tail_pin disconnect
  }

  # leaves with their centres, ordered across the block
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set leaves {}
  dict for {clock members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend leaves [list $members [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set across [expr {$order eq "west_east" ? 2 : 1}]
  set along [expr {$order eq "west_east" ? 1 : 2}]
  set leaves [lsort -integer -index $across $leaves]
  set sequence {}
  foreach leaf $leaves {
    foreach member [lindex $leaf 0] { lappend sequence [list {*}$member [lindex $leaf 1] [lindex $leaf 2]] }
  }

  set total [llength $sequence]
  set lengths {}
  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set part [lrange $sequence $first $last]

    # the chain's share of each leaf, in the order of the chain's path
    set pieces [dict create]
    foreach member $part {
      dict lappend pieces [lindex $member 3] $member
    }
    set runs {}
    dict for {clock members} $pieces {
      lappend runs [list $members [lindex $members 0 4] [lindex $members 0 5]]
    }
    if {$order eq "west_east"} {
      set runs [lsort -integer -index 1 $runs]
    } else {
      set runs [lsort -integer -index 1 $runs]
      set half [expr {[llength $runs] / 2}]
      set runs [concat [lsort -integer -index 2 [lrange $runs 0 [expr {$half - 1}]]] \
                       [lsort -integer -decreasing -index 2 [lrange $runs $half end]]]
    }

    # inside a leaf, each next register is the nearest one left
    set chain_flops {}
    set px [lindex $part 0 1]
    set py [expr {$order eq "west_east" ? [lindex $part 0 2] : 0}]
    foreach run $runs {
      set left [lindex $run 0]
      while {[llength $left]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach member $left {
          set distance [expr {abs([lindex $member 1] - $px) + abs([lindex $member 2] - $py)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set member [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend chain_flops [lindex $member 0]
        set px [lindex $member 1]
        set py [lindex $member 2]
      }
      incr crossings
    }
    incr crossings -1

    # A chain never ends on the first stage of a synchronizer.
    if {[string match *first_stage* [[lindex $chain_flops end] getName]] && [llength $chain_flops] > 1} {
      set chain_flops [concat [lrange $chain_flops 0 end-2] [list [lindex $chain_flops end] [lindex $chain_flops end-1]]]
    }

    set previous [lindex $head_nets $chain]
    foreach inst $chain_flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    [lindex $tail_pins $chain] connect $previous
    lappend lengths [llength $chain_flops]
  }
  return [list $lengths $crossings $removed]
}
