# Both levels: fill, final database, DEF and netlist

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $build/5_3_eco.odb

# Fillers and decaps take every free site, padding sites included.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list {*}$fill_cells TAPCELL*] $build/final.v

# parasitics for the views that the engine reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
