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
# Once the tree is built the chains are stitched again leaf net by leaf net,
# so that shift paths need no hold delay.
set scan_restitch 1

# placement
set place_density 0.60
set port_buffer_cell BUFx4_ASAP7_75t_L
# A long wire on the spine reached 0.355 ns of slew once routed, against
# 0.32 ns; repair keeps wires shorter and slews lower than that.
set repair_max_wire_length 100
set repair_slew_margin 20
set padding_pin_count 5
set routing_layers {M2 M7}
set clock_layers {M5 M7}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICGx*DC* *_ASAP7_75t_SL}

# checks
proc pin_edge {name} {
  if {[string match s_axis* $name] || $name in {clk rst_n scan_en} || [string match scan_in* $name]} { return west }
  return east
}

# clock tree: a balanced trunk along the spine from the middle column, with
# a tap at each column's slices and at each register region, and local trees
# built to the slices' insertion delay (doc: Clocking)
# The slices' insertion at SS grows with the slew at their pins (ideal edge
# 239.9 ps, 250.7 ps at 50 ps), so the trees read it at the slew that the
# taps drive, from the slice's table {slew latency ...}. The FF table serves
# the repair stage's balance at FF. SLICE_INSERTION gives one SS figure for
# every slew instead, and the balance then holds SS alone.
if {[info exists ::env(SLICE_INSERTION)]} {
  set slice_insertion_table [list 0 $::env(SLICE_INSERTION)]
} elseif {[file exists $slice_build/tlsrx_slice_latency_slow.table]} {
  set slice_insertion_table [string trim [read [open $slice_build/tlsrx_slice_latency_slow.table]]]
  if {[file exists $slice_build/tlsrx_slice_latency_fast.table]} {
    set slice_insertion_table_fast [string trim [read [open $slice_build/tlsrx_slice_latency_fast.table]]]
  }
}
proc slice_insertion_at {slew {corner slow}} {
  if {$corner eq "fast"} { set table $::slice_insertion_table_fast } else { set table $::slice_insertion_table }
  if {[llength $table] < 2 || [llength $table] % 2} { error "slice insertion table '$table' is no list of slew and latency pairs" }
  lassign $table low_slew low_latency
  if {$slew <= $low_slew || [llength $table] == 2} { return $low_latency }
  foreach {high_slew high_latency} [lrange $table 2 end] {
    if {$slew <= $high_slew} {
      return [expr {$low_latency + ($high_latency - $low_latency) * ($slew - $low_slew) / double($high_slew - $low_slew)}]
    }
    lassign [list $high_slew $high_latency] low_slew low_latency
  }
  return $low_latency
}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_feed_segments 3
set trunk_branch_segments 2
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_reach 75.0
set tap_segments 2
# Double width and spacing take a 109 um trunk stage from 48 to 40 ps once
# routed (Clocking, Trunk delay).
# The trunk's double width and spacing hold it on M5 to M7 with room in
# global routing. Detailed routing takes the rule off again: the wide M5
# pieces left 228 RectOnly violations that the router could not remove
# (third routing), so the trunk is routed at minimum width on the wide
# guides. Without the rule in global routing, the fourth routing's trunk
# came out 10 to 24 ps slower a level, and one column 8.8 ps late.
set trunk_rule {-width {M5:M7 *2} -spacing {M5:M7 *2}}
set trunk_rule_detailed 0
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
# No leaf drives registers that span more than this (width plus height,
# um) after the tree stage. Release 1.0's widest leaf spanned 91 um and kept
# 54.5 ps of clock slew at TT; leaves of 99 and 164 um on a later placement
# saw 61 and 104 ps against the 60 ps of the specification.
set clock_leaf_span 60.0
# The padding buffer slows down at FF as the slices' insertion does (0.61
# against 0.62 of SS).
set pad_buffer BUFx24_ASAP7_75t_L
set pad_delay 23.8
set pad_reserve 20.0
set pad_tolerance 2.0
set pad_rounds 10
# Registers further ahead of their tree's target than this move behind a
# buffer of their own, so that no upper tree net carries a register (empty:
# none).
set early_register_limit 12.0
# A tree's own buffers start in the middle of the trims, which are given
# with their SS delay driving a like buffer.
set tree_pad_buffer BUFx16f_ASAP7_75t_L
set pad_trim_buffers {BUFx12f_ASAP7_75t_L 15.8 BUFx16f_ASAP7_75t_L 18.6 BUFx10_ASAP7_75t_L 20.2 BUFx12_ASAP7_75t_L 22.4
  BUFx24_ASAP7_75t_L 23.8}
# Input registers stand this much ahead of the others at SS, for hold at
# the ports. Routing and extraction add 7 to 16 ps to what the tree stage
# builds, and 30 ps put them up to 45.8 ps ahead of the slices' mean,
# beyond the 35 ps of the skew split.
set input_register_ports s_axis_*
set input_register_offset -15.0
set shallow_gates {u_output_queue.u_out_gate.u_cell}
set shallow_gate_cell ICGx5_ASAP7_75t_L
set shallow_leaf_buffer BUFx12f_ASAP7_75t_L
set shallow_leaf_size 24
# Repair margins cover the drift from the global routes to the extracted
# wires. On the second routing hold drifted by -18.5 ps at the slices' egress
# pins, but with the balanced trunk those paths start 31 ps clear, and a
# 20 ps margin everywhere took 9,038 hold cells at the tree stage against
# about 4,700 at 5 ps; setup came out 14 ps better once routed.
set setup_margin 5
set hold_margin 8

# Scan shift and the input ports still need hold delay (Clocking, Hold). Hold
# repair may also take the kit's delay cells. So far it has chosen BUFx2_R
# for every hold buffer, and delay cells come only from the insertion round.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# post-route repair on the extracted wires; hold keeps the few picoseconds
# that flat timing across the levels reads worse than the level alone
set eco_setup_margin 5
set eco_hold_margin 8
set eco_hold_setup_guard 30
set eco_rounds 6
# Where setup still misses after the R to L swaps, L cells become SL, up to
# this share of the level's cells (the specification allows 25%).
set eco_fast_flavour SL
set eco_fast_share 0.02
# The trunk's columns and slice taps are matched after routing by threshold
# swaps of their buffers, since the routed trunk moved the columns 2.2 to
# 16.6 ps apart, and the register taps are then set against the slices'
# mean, within the top's window (35 ps ahead, 20 ps behind) less 5 ps for
# the difference between this stage's timing and flat timing.
set balance_taps {slices_0 slices_1 slices_2}
set balance_flavours {SL L R}
set balance_region_taps {west_end registers_0 registers_1 registers_2 east_end}
set balance_window {30.0 15.0}
# clock pin slew at TT, the sign-off tool's limit on ASAP7
set eco_clock_slew_limit 60.0
set eco_clock_slew_margin 2.0
# Hold misses that no swap can mend get delay cells on the routed database.
set eco_insert_hold_margin 3
set eco_insert_setup_guard 30

# routing: the clock tree's pins reach M5 through via stacks inside their
# cells
set clock_stacks 1
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.0}

# fill
# Each flavour takes fillers of its own implant, so both sets are listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# views: a top times the clock-to-output arcs, which hold the late values,
# with this early derate and no late one
set view_early_derate 0.86
