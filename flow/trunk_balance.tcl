# Engine: trunk tap balance on the routed wires, by threshold swaps of each
# slice tap's own buffers, sourced by the repair stage with the extracted
# parasitics loaded.
#
# The routers draw the minimum-width trunk differently with every netlist,
# so the columns' slice pins land several ps apart however the trunk is
# placed. A buffer's L, R and SL twins share their layout, so a swap moves a
# tap without touching a wire (about +8 ps a buffer from L to R, -4.5 ps
# from L to SL at SS), and the parasitics stay valid. We time every flavour
# combination of each tap and pick one common arrival for all taps. Among
# the near-best matches the one nearest the latest tap is taken, so that the
# slices keep their place against the top's registers.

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

proc balance_trunk_taps {taps flavours} {
  # arrivals of every combination
  set tables {}
  set before {}
  set latest ""
  foreach tap $taps {
    set cells [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
      [get_cells clktap_${tap}_*]]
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
  puts [format "trunk balance: taps before %s" [join [lmap tap $taps { format "%s %.1f" $tap [dict get $before $tap] }] ", "]]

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
    lappend choices [list $worst [expr {abs($target - $latest)}] $target $picks]
  }
  set best_worst [tcl::mathfunc::min {*}[lmap choice $choices { lindex $choice 0 }]]
  set chosen ""
  foreach choice $choices {
    if {[lindex $choice 0] > $best_worst + 0.3} continue
    if {$chosen eq "" || [lindex $choice 1] < [lindex $chosen 1]} { set chosen $choice }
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
  puts "trunk balance: taps after: [join $figures {, }]"
  puts "trunk balance: $swaps tap buffers swapped"
  return $swaps
}
