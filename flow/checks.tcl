# Stops a stage on what CI must catch: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro and an unconnected supply

proc read_sdc_strictly {file} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 [list read_sdc $file] } message]
  set text [sta::redirect_string_end]
  if {$failed} { error "$file: $message" }
  puts -nonewline $text
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $text]
  if {[llength $misses]} { error "$file names objects that do not exist:\n[join $misses \n]" }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} { error "check_setup found unconstrained or unclocked logic" }
}

proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins on no net: [lrange $open 0 9]" }
  foreach net {VDD VSS} {
    if {$::supply_pins} { check_power_grid -net $net } else { check_power_grid -net $net -dont_require_terminals }
  }
}

proc check_macros {block} {
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] is unplaced or outside the die"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
