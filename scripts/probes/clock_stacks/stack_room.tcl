# Tree pins without room for a stack: would a flip or a shift of a site or
# two give them one? Reads ODB, changes nothing on disk.
read_db $::env(ODB)
set clock_stack_flip [expr {[info exists ::env(STACK_FLIP)] ? $::env(STACK_FLIP) : 1}]
source [file dirname [info script]]/../../../flow/clock_stacks.tcl

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set tally [dict create]
foreach iterm $without_iterms {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"

  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]

  # which change gives a stack, nearest first; a move must land on free sites
  set found "none"
  foreach {shift new_orient} [list 0 $flipped $site $orient -$site $orient $site $flipped -$site $flipped [expr {2 * $site}] $orient [expr {-2 * $site}] $orient] {
    $inst setOrient $new_orient
    $inst setLocation [expr {$x + $shift}] $y
    set box [$inst getBBox]
    set free 1
    if {$shift != 0} {
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { set free 0; break }
      }
    }
    # every clock pin of the cell must get a stack, not only this one
    set taken {}
    set fits 1
    foreach other_iterm [$inst getITerms] {
      if {$other_iterm ne $iterm && [lsearch -exact [concat $stacked_iterms $without_iterms] $other_iterm] < 0} { continue }
      set stack [find_stack $other_iterm $taken]
      if {$stack eq {}} { set fits 0; break }
      lappend taken {*}[lindex $stack 6]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    if {$fits} {
      set found "[expr {$shift / $site}] sites [expr {$new_orient ne $orient ? {flipped} : {}}] [expr {$free ? {free} : {occupied}}]"
      break
    }
  }
  puts "room: $pin ([$master getName] $orient): $found"
  dict incr tally $found
}
dict for {change count} $tally { puts "room summary: $count pins: $change" }
