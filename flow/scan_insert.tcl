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
  if {$total > $chain_count * $chain_limit} {
    puts "WARNING: $total scan flops need more than the $chain_count chains of $chain_limit that the ports give"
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
