# Stand-in for a sign-off run folder, from a placed level: layout/final.v and
# parasitics/SS.spef and FF.spef from placement estimates. Run by openroad
# with LEVEL set; OUT names the folder (default build/flat/LEVEL).

source [file dirname [info script]]/../../../flow/$::env(LEVEL).tcl
set flow_corners {slow}
source $root/flow/kit.tcl
set_thread_count 4
read_db $build/3_3_place.odb
set_wire_estimates

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/flat/$design"}]
file mkdir $out/layout $out/parasitics

# cells without signal pins (taps, fillers) have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1} }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# ASAP7 has one RC set, so both corners get the same estimate.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
