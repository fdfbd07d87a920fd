# Flow slice: the project's settings, by stage

set design tlsrx_slice
set root [file normalize [file dirname [info script]]/..]
set build $root/build/$design
if {[info exists ::env(BUILD_DIR)]} { set build [file normalize $::env(BUILD_DIR)] }
set kit $::env(FLOW_HOME)/platforms/asap7
source $root/flow/outline.tcl

set macro_lefs [list $kit/lef/fakeram7_64x256.lef $kit/lef/fakeregfile_128x64.lef]
# The macros have a typical view only, used at both corners.
set macro_libs [dict create both [list $kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeregfile_128x64.lib]]
set sdc_files [dict create func $root/constraints/tlsrx_slice_func.sdc shift $root/constraints/tlsrx_slice_shift.sdc]

# floorplan: standard cells, taps and macros fill 56% of the core once the
# tree and repair have added their cells; the slice's shape gives the engine
# its 2:1 outline
set target_utilization 0.56
set cell_growth 1.28
set height_step 0.256
set width_step 0.432
set macro_halo 2.16

# pins on the spine-facing edge, alternating between two vertical layers
set pin_layers {M3 M5}
set pin_step 0.144
set pin_keepout 0.54
set pin_strap_clearance 0.10

# every fourth M6 track stays free for the NIC's buses
set reserved_layer M6
set reserved_every 4
set reserved_track_offset 0.032

# power grid
set rail_width 0.018
set vertical_strap_layer M5
set vertical_strap_width 0.12
set vertical_strap_spacing 0.072
set vertical_strap_pitch 5.4
set vertical_strap_offset 0.300
set macro_strap_pitch 1.08
set macro_strap_offset 0.300
# The rows beside a segment buffer macro end at its placement halo, between
# two core straps: in the second routing the drop peaked there, 5 um from the
# nearest strap. Each such row end gets a strap pair of its own, this far
# inside the row.
set row_end_strap_inset 0.10
set top_strap_layer M6
set top_strap_pitch 1.024
set supply_pins 1

# scan
set scan_chain_limit 450
set scan_order serpentine
# Once the tree is built the chains are stitched again leaf net by leaf net,
# so that shift paths need no hold delay.
set scan_restitch 1

# placement
set place_density 0.60
set port_buffer_cell BUFx4_ASAP7_75t_L
# A placement buffer drove loads 180 um away at 0.3335 ns of slew, against
# 0.32 ns, once routed; repair keeps wires shorter and slews lower than that.
set repair_max_wire_length 80
set repair_slew_margin 20
set padding_pin_count 5
set routing_layers {M2 M6}
set clock_layers {M5 M6}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICGx*DC* *_ASAP7_75t_SL}

# checks
set utilization_window 0.10
set hardened_blocks {}
proc pin_edge {name} { return south }

# clock tree, from the pin at the middle of the spine edge
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
# Repair margins cover the drift from the global routes to the extracted
# wires, read on the second routing: setup -30 ps (+5.1 to -25.2 ps), hold
# -6.8 ps (+4.8 to -2.0 ps).
set setup_margin 25
set hold_margin 10
set hold_buffer_percent 20
# Hold repair may also take the kit's delay cells. So far it has chosen
# BUFx2_R for every hold buffer.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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

# routing: the global router already counts the reserved M6 tracks as
# blocked, so M6 keeps the rest of its capacity. Short of it, the router
# takes clock nets across gcells on M4 without any overflow. The clock
# tree's pins reach M5 through via stacks inside their cells.
set clock_stacks 1
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0}

# fill
# Each flavour takes fillers of its own implant, so both sets are listed.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# views: a top times the clock-to-output arcs, which hold the late values,
# with this early derate and no late one, as the engine's SDCs do
set view_early_derate 0.845
set view_top_sdcs [list $root/constraints/tlsrx_engine_func.sdc $root/constraints/tlsrx_engine_shift.sdc]
