# Port slacks of a level at one corner, either of the routed level with its
# parasitics (openroad, ROLE=level) or of its Liberty view in a bare wrapper
# (sta, ROLE=view), under the same SDC. Run by scripts/view_timing.py,
# which sets LEVEL, CORNER, SDC, OUT and, by role, ODB and SPEF or VIEW_LIB
# and PORTS.

proc fail {message} {
  puts "FAIL view_timing: $message"
  exit 1
}

if {[catch {

set role $::env(ROLE)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(FLOW_HOME)/platforms/asap7

if {$role eq "level"} {
  source $root/flow/$::env(LEVEL).tcl
  set flow_corners [list $corner]
  source $root/flow/kit.tcl
  read_db $::env(ODB)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # the port list for the wrapper: name and direction
  set ports [open $::env(PORTS) w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts $ports "[get_full_name $port] $direction"
  }
  close $ports
} else {
  # the driving cell's library, the macros that the SDC derates, and the view
  foreach vt {R L} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64} { read_liberty $kit/lib/NLDM/$macro.lib }
  read_liberty $::env(VIEW_LIB)

  # a wrapper that holds the view alone, with the level's ports
  set directions [dict create]
  set bits [dict create]
  foreach line [split [string trim [read [open $::env(PORTS)]]] \n] {
    lassign $line name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set directions $base $direction
      dict lappend bits $base $bit
    } else {
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper $::env(OUT)/wrapper.v
  set handle [open $wrapper w]
  puts $handle "module view_wrapper ([join [dict keys $directions] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::env(LEVEL) u_view ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design view_wrapper

  # The view's arcs carry the level's own derate. Its clock-to-output arcs
  # hold the late values, and the early derate in its comment stands for
  # the early ones, as the integration notes ask of a top.
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {![regexp -- {-early ([0-9.]+) on this cell} [read [open $::env(VIEW_LIB)]] -> early_derate]} {
    fail "$::env(VIEW_LIB) states no early derate in its comment"
  }
  set view_cell [get_lib_cells $::env(LEVEL)/$::env(LEVEL)]
  set_timing_derate -cell_delay -late 1.0 $view_cell
  set_timing_derate -cell_delay -early $early_derate $view_cell
  puts "view_timing: the view's arcs timed with late derate 1.0 and early derate $early_derate"
}

set_cmd_units -time ps
set out [open $::env(OUT)/$role.tsv w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  # The timer gives a port that meets no cell, or one held constant, the
  # slack of its bare budget, so those count as untimed.
  set untimed [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
  if {$role eq "level" && [llength [get_pins -quiet -of_objects [get_nets $name]]] == 0} { set untimed 1 }
  if {$untimed} {
    puts $out [join [list $name $direction INF INF] \t]
  } else {
    puts $out [join [list $name $direction [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
}
close $out

} message]} { fail $message }
puts "view_timing: $::env(ROLE) done"
