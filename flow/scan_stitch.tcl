# Both levels: scan chains by location, in a session of their own since the
# timer does not follow these edits

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
source $root/flow/scan_insert.tcl
read_db $build/3_1_global.odb

# This level's chains are the scan_in ports that reach nothing yet; at the
# top the others already feed the slices' own chains.
set block [ord::get_db_block]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} { incr chains }
}
set lengths [stitch_scan_chains $block $chains $scan_chain_limit $scan_order]
puts "scan chains: $chains, lengths $lengths"
write_db $build/3_2_stitched.odb
