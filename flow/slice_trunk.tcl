# Engine: the clock trunk along the spine, from the pin to the taps of the
# slices and of the register regions

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![info exists slice_insertion_table]} { error "no slice insertion delay: no latency table in $slice_build and no SLICE_INSERTION" }

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# The nearest row site to a planned point, as {x y orientation}
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spine_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc row_site {x y} {
  set best ""
  set best_distance 1e30
  foreach row $::spine_rows {
    lassign $row x0 y0 x1 orient step
    set inside [expr {round(min(max($x, $x0), $x1 - 8 * $step))}]
    set distance [expr {abs($y - $y0) + abs($x - $inside)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$x0 + (($inside - $x0) / $step) * $step}] $y0 $orient]
    }
  }
  return $best
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at the row site nearest (x, y), driven by net input; returns its
# output net
proc clock_buffer {master name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [row_site $x $y] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  set output [clock_net ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# a chain of buffers along a path of points {x y ...}, one at each point
proc buffer_path {master prefix points input} {
  set net $input
  set index 0
  foreach {x y} $points {
    set net [clock_buffer $master ${prefix}_$index $x $y $net]
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}

# points every length / segments along a path from (x0, y) towards x1 that
# is length long: a branch shorter than the length runs past its end and
# back, so that every branch of a level has the same wire and buffers
proc branch_points {x0 x1 y length segments} {
  set excess [expr {($length - abs($x1 - $x0)) / 2.0}]
  if {$excess < -1} { error "branch from [um $x0] to [um $x1] um is longer than [um $length] um" }
  set direction [expr {$x1 >= $x0 ? 1 : -1}]
  if {$x1 == $x0} { set direction -1 }
  set turn [expr {$x1 + $direction * max($excess, 0)}]
  set points {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    set along [expr {$length * $segment / double($segments)}]
    set out [expr {abs($turn - $x0)}]
    if {$along <= $out} {
      set x [expr {$x0 + $direction * $along}]
    } else {
      set x [expr {$turn - $direction * ($along - $out)}]
    }
    lappend points $x $y
  }
  return $points
}

# trunk geometry from the slices' clock pins: one node per column, the
# spine's middle halfway between the north and south pins
set columns {}
set pin_ys {}
foreach iterm $block_clocks {
  set box [$iterm getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set columns [lsort -integer -stride 2 -index 0 $columns]
set node_xs [dict keys $columns]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set column_count [llength $node_xs]
set middle [expr {$column_count / 2}]
if {$column_count % 2} {
  set centre_x [lindex $node_xs $middle]
} else {
  set centre_x [expr {([lindex $node_xs [expr {$middle - 1}]] + [lindex $node_xs $middle]) / 2}]
}
set branch_length [tcl::mathfunc::max {*}[lmap x $node_xs { expr {abs($x - $centre_x)} }]]
set reach [dbu $tap_reach]

# taps: each column's slices and registers, and the two ends
set taps {}
for {set column 0} {$column < $column_count} {incr column} {
  set x [lindex $node_xs $column]
  dict set taps slices_$column [list $column $x]
  dict set taps registers_$column [list $column $x]
}
dict set taps west_end [list 0 [expr {[lindex $node_xs 0] - $reach}]]
dict set taps east_end [list [expr {$column_count - 1}] [expr {[lindex $node_xs end] + $reach}]]

# feed line from the pin to the centre
set trunk_nets {}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xMax]
set feed_points {}
for {set segment 0} {$segment <= $trunk_feed_segments} {incr segment} {
  lappend feed_points [expr {$pin_x + ($centre_x - $pin_x) * $segment / double($trunk_feed_segments)}] $spine_y
}
set centre_net [buffer_path $trunk_buffer clktrunk_feed $feed_points $clock_net]

# level one: the centre to each column's node
set node_nets {}
for {set column 0} {$column < $column_count} {incr column} {
  set x [lindex $node_xs $column]
  set points [branch_points $centre_x $x $spine_y $branch_length $trunk_branch_segments]
  lappend points $x $spine_y
  dict set node_nets $column [buffer_path $trunk_buffer clktrunk_column${column} $points $centre_net]
}

# level two: each node to its taps
set tap_nets {}
dict for {tap spec} $taps {
  lassign $spec column x
  set node_x [lindex $node_xs $column]
  set points [branch_points $node_x $x $spine_y $reach $tap_segments]
  set net [buffer_path $tap_buffer clktap_${tap} $points [dict get $node_nets $column]]
  set net [clock_buffer $tap_buffer clktap_${tap}_end $x $spine_y $net]
  lappend trunk_nets $net
  dict set tap_nets $tap $net
}
if {[llength $trunk_rule]} {
  create_ndr -name clock_trunk {*}$trunk_rule
  foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# the slices on their column's tap
dict for {x pins} $columns {
  set column [lsearch $node_xs $x]
  foreach iterm $pins { $iterm connect [dict get $tap_nets slices_$column] }
}
