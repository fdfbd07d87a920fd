# Guides on both clock layers: every gcell box that an upper clock net has
# on M5 or M6 gets a guide on the other one as well, so that a change of M5
# track (a horizontal step) or of M6 track (a vertical step) stays inside the
# net's guides on the clock layers. Sourced after clock_stacks.tcl, which
# sets upper_nets and layer().
set added 0
foreach net $upper_nets {
  set on [dict create M5 {} M6 {}]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {M5 M6}} { continue }
    set box [$guide getBox]
    dict set on $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach {from to} {M5 M6 M6 M5} {
    foreach key [dict keys [dict get $on $from]] {
      if {[dict exists [dict get $on $to] $key]} { continue }
      odb::dbGuide_create $net $layer($to) $layer(M6) [odb::new_Rect {*}$key] 0
      dict set on $to $key 1
      incr added
    }
  }
}
puts "clock guides on both clock layers: $added guides added"
