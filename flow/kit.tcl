# ASAP7 views, corners and parasitics for the project's OpenROAD stages

set kit $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]

# a fixed thread count, so that runs repeat exactly
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Vt flavours in order of preference; the first gives flops and clock buffers.
# SL is read so that the timer knows it, but the levels bar it from every
# repair before routing (dont_use_cells): the repair after routing takes it
# only where setup still misses.
if {![info exists flow_vts]} { set flow_vts {L R SL} }

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Slow and fast corners. Some FF cells carry arcs that their SS twins lack,
# which the timer reports once per arc, and a typical-only macro view is read
# once for each corner, which it reports as a second library.
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
if {![info exists flow_corners]} { set flow_corners {slow fast} }
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $flow_vts {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_$date
    }
  }
  set corner_libs [expr {[dict exists $macro_libs $corner] ? [dict get $macro_libs $corner] : {}}]
  foreach lib [concat $corner_libs [dict get $macro_libs both]] {
    read_liberty -corner $corner $lib
  }
}

# Wire parasitics, once the design is linked. Clock nets are estimated on
# M5, where they are routed.
proc set_wire_estimates {} {
  source $::kit/setRC.tcl
  set_wire_rc -clock -layer M5
}
