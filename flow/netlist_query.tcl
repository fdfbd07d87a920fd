# Netlist queries by data flow, for macro and pin placement

# Signal nets one step beyond a set of nets, through standard cells only;
# direction is "in" (toward drivers) or "out" (toward loads).
proc step_nets {nets direction} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set from_side [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$from_side} continue
      foreach other [$inst getITerms] {
        if {[string match -nocase *clk* [[$other getMTerm] getName]]} continue
        set onward [expr {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
      }
    }
  }
  return [lsort -unique $next]
}

# Counts of the ports and register names that a macro's pins reach within
# depth cells: {ports {prefix count ...} registers {name ...}}
proc macro_reach {inst pin_pattern direction depth} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set ports [dict create]
  set registers {}
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    foreach net $nets {
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        dict incr ports [lindex [split [$bterm getName] _] 0]
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { lappend registers [[$iterm getInst] getName] }
      }
    }
    set nets [lmap net [step_nets $nets $direction] { expr {[dict exists $seen $net] ? [continue] : $net} }]
  }
  return [dict create ports $ports registers [lsort -unique $registers]]
}

proc count_matching {names pattern} {
  return [llength [lsearch -all $names $pattern]]
}
