# Placement procedures shared by both levels

# One site of padding on each side of every cell with five or more signal
# pins (clock pins count) and of every clock gate. Called before each
# legalization, since repair adds cells.
proc pad_cells {block pin_count} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals >= $pin_count || [string match ICG* [$master getName]]} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# Scan enable as data, as mode shift times it: from its port to every scan
# flop's SE pin and clock gate's test enable, with the chains' own shift
# paths timed and repaired beside the functional ones. It changes only
# between shift and capture, under the 10,000 ps shift clock, so its setup
# check moves to the tenth functional edge (9,430 ps, still inside one shift
# period) and its hold check stays at the launch edge. Mode shift in
# sign-off times the same paths with no exception.
proc time_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Worst setup slack falls at the slow corner and worst hold at the fast one.
proc report_placed_timing {label} {
  puts "timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# A buffer on every signal port that meets logic directly: a chain's last
# flop on scan_out, or a slice pin on the engine's scan, reset and ready
# ports. Each new buffer starts at its pin and is legalized with the rest.
proc buffer_ports_left {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    } else {
      set driver ""
      foreach iterm $iterms { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver ne "" && [llength $iterms] == 1 && [string match BUF* [[$driver getMaster] getName]]} continue
    }
    # The port keeps its net, which carries its name in the netlist, and
    # the logic moves to a new one behind the buffer.
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# A tie cell on every load of a constant, since one tie cell drove 258 pins
# across the slice at 1.46 ns of slew.
proc split_tie_nets {block} {
  set ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { dict set ports "[$master getName]/[$mterm getName]" 1 }
    }
  }
  foreach port [dict keys $ports] {
    lassign [split $port /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$pin
  }
  return [dict size $ports]
}

# Wire length and slew margin of the level's design repair, where set
proc repair_design_options {} {
  set options {}
  if {[info exists ::repair_max_wire_length]} { lappend options -max_wire_length $::repair_max_wire_length }
  if {[info exists ::repair_slew_margin]} { lappend options -slew_margin $::repair_slew_margin }
  return $options
}
