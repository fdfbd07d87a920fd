# Nine scan flops stitched into the two chains of a small top, at most
# CHAIN_LIMIT flops a chain

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [file dirname [info script]]/stitch.v
link_design top

source $::env(SCAN_INSERT)
set lengths [stitch_scan_chains [ord::get_db_block] 2 $::env(CHAIN_LIMIT) west_east]
puts "PASS stitch: chains of $lengths flops"
