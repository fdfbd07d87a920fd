# Engine outline shared by both levels: two rows of slices facing a spine,
# end strips at the west and east edges

# one column for each pair of slices, as many as the engine's RTL places
set engine_rtl [read [open [file dirname [info script]]/../rtl/tlsrx_engine.sv]]
if {![regexp {parameter\s+int\s+NUM_SLICES\s*=\s*(\d+)} $engine_rtl -> engine_slices]} {
  error "no NUM_SLICES default in the engine's RTL"
}
set engine_columns [expr {($engine_slices + 1) / 2}]

set engine_aspect 2.0
set spine_height 48.0
set end_strip 10.08
set channel_width 7.92
set column_pitch_step 0.144
