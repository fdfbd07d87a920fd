# Both levels: parasitics of a routed database, in a session of its own,
# since the extractor drops the router's patch shapes from the wires that it
# reads and the database must not be written after it

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
