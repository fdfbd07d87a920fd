# Paths from scan_en under one SDC, on a placed or routed database of a level:
# how many SE and test-enable endpoints the port reaches, and the worst setup
# slack at SS and hold slack at FF. Run once with the SDC of a release and
# once with the present one.
#   LEVEL=tlsrx_slice ODB=... SDC=... [SPEF=...] openroad -exit -no_init scripts/probes/scan_enable/timed.tcl

source [file dirname [info script]]/../../../flow/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $::env(ODB)
set_wire_estimates
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }

foreach {side scene} {max slow min fast} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins {}
  set worst {}
  foreach path $paths {
    set pin [$path pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend pins "[string range $cell 0 2] [lindex [split [get_full_name $pin] /] end]"
    set slack [$path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  set kinds [dict create]
  foreach pin $pins { dict incr kinds $pin }
  puts [format "scan_en %s at %s: %d endpoints (%s), worst slack %s" $side $scene [llength $paths] \
    [join [lmap {pin count} $kinds { string cat "$pin $count" }] {, }] \
    [expr {$worst eq {} ? "none" : [format "%.1f ps" [expr {$worst * 1e12}]]}]]
}
