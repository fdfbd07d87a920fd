# Flat timing and clock tree of the engine with its slices, from the sign-off runs
# Usage: MODE=func CORNER=SS sta -no_init -no_splash -exit scripts/flat_timing.tcl

set slice_count 6
set skew_limit 100.0
# the skew budget's parts around the slices' mean register arrival (ps
# ahead, ps behind), from the Clocking document
set slice_window [expr {[info exists ::env(SLICE_WINDOW)] ? $::env(SLICE_WINDOW) : {25.0 45.0}}]
set top_window [expr {[info exists ::env(TOP_WINDOW)] ? $::env(TOP_WINDOW) : {35.0 20.0}}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "FAIL flat timing: stopped"
  exit 1
}

proc result {ok message} {
  if {$ok} { puts "PASS $message" } else { fail $message }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc input_file {path} {
  if {![file isfile $path]} { stop "missing input $path" }
  return $path
}

# The name on a SPEF's *DESIGN line, which must match the level it annotates
proc spef_design {path} {
  set channel [open $path]
  set design ""
  while {[gets $channel line] >= 0 && [string match {[*]*} $line]} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design]} break
  }
  close $channel
  return $design
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e12} { return "" }
  return [expr {($early + $late) / 2}]
}

if {[catch {

# inputs
set mode [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift}} { stop "MODE must be func or shift, not '$mode'" }
if {$corner ni {SS FF}} { stop "CORNER must be SS (setup) or FF (hold), not '$corner'" }
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# run folders, or single files in their place
set slice_run [setting SLICE_RUN build/signoff/tlsrx_slice]
set engine_run [setting ENGINE_RUN build/signoff/tlsrx_engine]
set slice_netlist [input_file [setting SLICE_NETLIST $slice_run/layout/final.v]]
set slice_spef [input_file [setting SLICE_SPEF $slice_run/parasitics/$corner.spef]]
set engine_netlist [input_file [setting ENGINE_NETLIST $engine_run/layout/final.v]]
set engine_spef [input_file [setting ENGINE_SPEF $engine_run/parasitics/$corner.spef]]
set sdc [input_file [setting SDC constraints/tlsrx_engine_$mode.sdc]]
puts "flat $check timing, mode $mode, corner $corner"
puts "  slice  $slice_netlist $slice_spef"
puts "  engine $engine_netlist $engine_spef"
puts "  constraints $sdc"

# Liberty: LVT, RVT and SLVT cells, and the macros' typical view at every corner.
# The kit's cells carry timing groups on output ports, which are harmless.
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
    lassign [split $group _] kind date
    read_liberty [input_file $kit/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$date]
  }
}

foreach vt {L R SL} {
  read_liberty [input_file $kit/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}
read_liberty [input_file $kit/fakeram7_64x256.lib]
read_liberty [input_file $kit/fakeregfile_128x64.lib]

# netlists
read_verilog $slice_netlist
read_verilog $engine_netlist
if {![link_design -no_black_boxes tlsrx_engine]} { stop "tlsrx_engine does not link: a cell or module has no definition" }
set slices [get_cells -quiet -filter "ref_name == tlsrx_slice" *]
if {[llength $slices] != $slice_count} { stop "[llength $slices] copies of tlsrx_slice, $slice_count expected" }

# parasitics, the engine's and one copy of the slice's for each instance
foreach {path design} [list $engine_spef tlsrx_engine $slice_spef tlsrx_slice] {
  set found [spef_design $path]
  if {$found ne $design} { stop "$path is a SPEF of '$found', not of $design" }
}
if {![read_spef $engine_spef]} { stop "cannot read $engine_spef" }
foreach slice $slices {
  if {![read_spef -path [get_full_name $slice] $slice_spef]} { stop "cannot read $slice_spef for [get_full_name $slice]" }
}

# Every driver with a load must be annotated. Unconnected outputs (macro
# read bits that nothing uses) have no net in the SPEF and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
set section ""
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (\w+)} $line -> section]} continue
  if {$section ne "unannotated" || [string trim $line] eq ""} continue
  set name [string trim $line]
  if {[llength [set driver [get_pins -quiet $name]]]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [set driver [get_ports -quiet $name]]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "cannot read the parasitic annotation report: no pin or port '$name'"
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded [get_full_name $driver]
  }
}
set figures "[llength $loaded] loaded drivers unannotated, $partial partially, [expr {$unannotated - [llength $loaded]}] without load"
foreach pin [lrange $loaded 0 9] { puts "  unannotated $pin" }
if {[llength $loaded] || $partial} { stop "parasitics: $figures" }
puts "PASS parasitics: $figures"

# constraints, with port budgets against the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The func SDC's false path from scan_in ends on the slices' scan_in pins,
# which are no timing nodes in a flat netlist; it is given here through them.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}] -through [get_pins -hierarchical {gen_slice*/scan_in*}]
}

# timing
report_checks -path_delay $side -group_path_count 10 -format end
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
if {![string is double -strict $worst] || abs($worst) > 1e12} { stop "no $check check is timed" }
result [expr {$worst >= 0}] [format "%s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violations]

# Clock arrival at every flop and macro clock pin of both levels, midway
# between early and late, so that the derates cancel.
set latencies {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [latency $pin]
  if {$time eq ""} { lappend unclocked [get_full_name $pin]; continue }
  dict set latencies [get_full_name $pin] $time
}
# optional table of every register's arrival, for reading the tree
if {[set latency_file [setting LATENCY_FILE ""]] ne ""} {
  set channel [open $latency_file w]
  dict for {pin time} $latencies { puts $channel [format "%s %.2f" $pin $time] }
  close $channel
}
result [expr {![llength $unclocked]}] "clock reaches every register clock pin ([dict size $latencies] reached, [llength $unclocked] not)"
foreach pin [lrange $unclocked 0 9] { puts "  no clock at $pin" }
if {![dict size $latencies]} { stop "no register clock pin has a clock arrival" }
set ranked [lsort -real -stride 2 -index 1 $latencies]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
puts [format "  earliest %7.1f ps at %s" $earliest $earliest_pin]
puts [format "  latest   %7.1f ps at %s" $latest $latest_pin]
set top [dict values [dict filter $latencies script {pin time} { expr {![string match gen_slice* $pin]} }]]
puts [format "  %-22s registers %7.1f to %7.1f ps" tlsrx_engine [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
result [expr {$latest - $earliest <= $skew_limit}] \
  [format "clock skew across the levels: %.1f ps, limit %.0f ps" [expr {$latest - $earliest}] $skew_limit]

# The slice pin has no timing node, so each copy counts from the cell that
# drives its clock pin. The top's wire to the pin is then included and the
# figure is an upper bound.
set worst_slice 0.0
foreach slice $slices {
  set name [get_full_name $slice]
  set net [get_nets -of_objects [get_pins $name/clk]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set start 0.0
  if {[llength $driver]} { set start [latency [lindex $driver 0]] }
  if {$start eq ""} { stop "no clock arrival at [get_full_name [lindex $driver 0]], which drives $name/clk" }
  set inside [dict values [dict filter $latencies script {pin time} { string equal -length [string length $name/] $name/ $pin }]]
  if {![llength $inside]} { stop "no register clock pin inside $name" }
  set insertion [expr {[tcl::mathfunc::max {*}$inside] - $start}]
  puts [format "  %-22s clock pin driven at %7.1f ps, registers %7.1f to %7.1f ps" $name $start \
    [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
  set worst_slice [expr {max($worst_slice, $insertion)}]
}
puts [format "  slice insertion delay from its clock pin: %.1f ps at most" $worst_slice]

# each level's registers against the slices' mean arrival
set slice_times [dict values [dict filter $latencies script {pin time} { string match gen_slice* $pin }]]
set mean [expr {[tcl::mathop::+ {*}$slice_times] / double([llength $slice_times])}]
foreach level {tlsrx_slice tlsrx_engine} times [list $slice_times $top] window [list $slice_window $top_window] {
  lassign $window ahead behind
  set early [expr {$mean - [tcl::mathfunc::min {*}$times]}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  result [expr {$early <= $ahead && $late <= $behind}] \
    [format "%s registers against the slices' mean of %.1f ps: %.1f ps ahead (at most %.0f), %.1f ps behind (at most %.0f)" \
      $level $mean $early $ahead $late $behind]
}

# the output registers at the east pins
set outputs [get_ports -filter "direction == output" m_axis_*]
set east {}
foreach cell [get_fanin -to $outputs -flat -only_cells -startpoints_only] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    if {[dict exists $latencies [get_full_name $pin]]} { lappend east [dict get $latencies [get_full_name $pin]] }
  }
}
if {![llength $east]} { stop "no output register found behind the m_axis outputs" }
puts [format "  insertion delay at the east output registers: %.1f ps at most over %d registers" \
  [tcl::mathfunc::max {*}$east] [llength $east]]

# clock slew on every pin of the tree, against the SDC's clock limit if any
set tree [get_pins -of_objects [get_fanin -to [all_registers -edge_triggered -clock_pins] -flat -only_cells]]
set slew 0.0
set slew_pin ""
foreach pin [concat $tree [all_registers -edge_triggered -clock_pins]] {
  if {![sta::is_clock $pin]} continue
  set value [get_property $pin slew_max]
  if {$value > $slew} { set slew $value; set slew_pin [get_full_name $pin] }
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path.*$} $text limit_line]
    && [regexp {\s([0-9.]+)(\s|$)} $limit_line -> slew_limit]} {
  result [expr {$slew <= $slew_limit}] [format "clock slew: %.1f ps at %s, limit %s ps" $slew $slew_pin $slew_limit]
} else {
  puts [format "clock slew: %.1f ps at %s, no limit in the SDC" $slew $slew_pin]
}

} message]} {
  stop "script error: $message"
}

if {$failures} {
  puts "FAIL flat timing $mode $corner: $failures checks failed"
  exit 1
}
puts "PASS flat timing $mode $corner"
