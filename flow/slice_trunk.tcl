# Engine: the slices' clock taps, sourced by the clock tree stage once the
# register tree is built.
#
# A slice clocks its registers a fixed latency after its pin, which its
# timing view gives, so its pin must see the clock that much before the top's
# registers do. Each column's two slices hang on a tap buffer that branches
# off the register tree near the column, at the latest buffer that is still
# early enough. Padding buffers ahead of the tap then bring each column to the
# top's mean register latency. The register tree and the slices so share the
# path down to the branch point, and its variation cancels.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slice_register_latency [string trim [read [open $slice_build/tlsrx_slice_latency.txt]]]

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  return $net
}

# slow-corner latency at each register clock pin, in ps
proc latency_table {} {
  estimate_parasitics -placement
  set table {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set table [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $table
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc top_latency {} {
  set registers {}
  dict for {pin value} [latency_table] {
    if {![string match *u_slice/clk $pin]} { lappend registers $value }
  }
  return [mean $registers]
}

# slow-corner arrival at a clock buffer's output, in ps
proc buffer_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times { return [expr {[dict get $corners slow] * 1e12}] }
  }
  return ""
}

# columns by the x of their slices' clock pins
set columns {}
foreach iterm $block_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns [expr {round($x / (10.0 * $dbu))}] $iterm
}

# The branch point of a column: the clock buffer near it whose output is the
# latest one still early enough for the tap and the slices behind it.
set target [expr {[top_latency] - $slice_register_latency}]
set buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [string match clkbuf_leaf* [$inst getName]]} continue
  lappend buffers $inst
}
set taps {}
dict for {key pins} $columns {
  set box [[lindex $pins 0] getBBox]
  set column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  set best_arrival -1
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $column_x) + abs($y - $spine_y)) / double($dbu)}]
    if {$distance > $tap_reach} continue
    set arrival [buffer_arrival $inst]
    if {$arrival eq "" || $arrival + $tap_delay + $trunk_delay_per_um * $distance > $target} continue
    if {$arrival > $best_arrival} {
      set best $inst
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { error "no clock buffer within $tap_reach um of column $key is early enough for its slices" }
  set source ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getNet] }
  }

  # a buffer every trunk_step from the branch point to the tap
  lassign [$best getLocation] x y
  set stages [expr {int(ceil(abs($x - $column_x) / ($trunk_step * $dbu)))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set source [clock_buffer $tap_buffer clktrunk_${key}_$stage [expr {$x + ($column_x - $x) * $stage / double($stages)}] $spine_y $source]
  }
  set tap [clock_buffer $tap_buffer clktap_$key $column_x $spine_y $source]
  foreach iterm $pins { $iterm connect $tap }
  dict set taps $key [list $column_x $source [$block findInst clktap_$key] 0]
  puts [format "column at %.1f um: tap from %s (%.1f ps, %.1f um away)" [expr {$column_x / $dbu}] [$best getName] $best_arrival \
    [expr {abs($x - $column_x) / $dbu}]]
}

# padding ahead of each tap, a buffer for each trunk_pad_delay that its
# slices are early, never more than that
proc slice_arrivals {columns} {
  set table [latency_table]
  set arrivals {}
  dict for {key pins} $columns {
    set times {}
    foreach iterm $pins {
      lappend times [dict get $table [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    dict set arrivals $key [mean $times]
  }
  return $arrivals
}
for {set round 0} {$round < 6} {incr round} {
  set top [top_latency]
  set arrivals [slice_arrivals $columns]
  set moved 0
  dict for {key arrival} $arrivals {
    set count [expr {int(($top - $arrival - $slice_register_latency) / $pad_delay + 0.3)}]
    lassign [dict get $taps $key] column_x source tap_inst pads
    for {set pad 0} {$pad < $count} {incr pad} {
      set source [clock_buffer $pad_buffer clkpad_${key}_$pads $column_x [expr {$spine_y - 2.0 * $dbu}] $source]
      incr pads
      incr moved
    }
    foreach iterm [$tap_inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $source }
    }
    dict set taps $key [list $column_x $source $tap_inst $pads]
  }
  if {!$moved} break
}
set arrivals [slice_arrivals $columns]
puts [format "top registers at %.1f ps, slice pins at %s ps, slice registers %.1f ps behind their pins" [top_latency] \
  [join [lmap {key value} $arrivals { format %.1f $value }] {, }] $slice_register_latency]
