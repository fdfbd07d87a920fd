# Engine top: the project's settings, by stage

set design tlsrx_engine
set root [file normalize [file dirname [info script]]/..]
set build $root/build/$design
if {[info exists ::env(BUILD_DIR)]} { set build [file normalize $::env(BUILD_DIR)] }
set kit $::env(FLOW_HOME)/platforms/asap7
set slice_build $root/build/tlsrx_slice
if {[info exists ::env(SLICE_BUILD_DIR)]} { set slice_build [file normalize $::env(SLICE_BUILD_DIR)] }

set macro_lefs [list $slice_build/tlsrx_slice.lef]
set macro_libs [dict create both {} slow $slice_build/tlsrx_slice_slow.lib typical $slice_build/tlsrx_slice_typical.lib \
  fast $slice_build/tlsrx_slice_fast.lib]
set sdc_files [dict create func $root/constraints/tlsrx_engine_func.sdc shift $root/constraints/tlsrx_engine_shift.sdc]
set hardened_blocks {tlsrx_slice}

# floorplan: two rows of slices facing a spine, the south row mirrored
source $root/flow/outline.tcl
set macro_halo 1.08

# pins: stream ports over the spine's height, scan ports beside them
set pin_layers {M4 M6}
set pin_step 0.12
set receive_pin_step 0.24
set pin_keepout 1.08

# every fourth M7 track stays free for the NIC's buses
set reserved_layer M7
set reserved_every 4

# power grid
set rail_width 0.018
set top_strap_layer M7
set top_strap_pitch 2.048
set bump_pitch 50.0
set bump_straps 2
set bump_strap_width 1.6
set bump_strap_step 5.6
set m8_strap_pitch 10.0
set supply_pins 0

# scan
set scan_chain_limit 450
set scan_order west_east

# placement
set place_density 0.60
set port_buffer_cell BUFx4_ASAP7_75t_L
set padding_pin_count 5
set routing_layers {M2 M7}
set clock_layers {M5 M7}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICGx*DC*}

# checks
proc pin_edge {name} {
  if {[string match s_axis* $name] || $name in {clk rst_n scan_en} || [string match scan_in* $name]} { return west }
  return east
}

# clock tree: the register tree from the west pin, with the slices tapped
# off it early by the latency that their timing views give
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
# The tree builder gives the clock gates a tree of their own. With its own
# cluster diameter, 419 um here, one leaf at x = 193 um fed the output
# register's gate at x = 657 um, and the wire's repair buffers clocked the
# output registers 150 ps after the output queue. Clusters of four within
# 30 um still joined gates 160 um apart (clusters of one stop the tree
# builder with ORD-2008), so the far gates move below.
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 30
set clock_sink_reach 60
set setup_margin 5
set hold_margin 5

# The top's crossings to the slices share little of the clock path, so the
# derates leave many of them short of hold. The kit's delay cells give that
# delay in fewer cells than buffers do.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# post-route repair on the extracted wires; hold keeps the few picoseconds
# that flat timing across the levels reads worse than the level alone
set eco_setup_margin 5
set eco_hold_margin 8
set eco_hold_setup_guard 30
set eco_rounds 6

# routing
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.0}

# fill
# Each flavour takes fillers of its own implant, so both sets are listed.
set fill_cells {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# the slices' clock taps off the register tree
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_reach 250.0
set trunk_step 60.0
set trunk_delay_per_um 0.6
set tap_delay 30.0
set pad_buffer BUFx4_ASAP7_75t_L
set pad_delay 25.0
