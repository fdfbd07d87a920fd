# Engine top, mode shift. Times in ps, loads in fF.

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is data in this mode, timed from its port to every scan
# flop's SE pin and clock gate's test enable against the shift clock.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slices' timing views hold the slice's own OCV. Their clock-to-output
# arcs carry the late values, and the early derate stands for the early
# ones (view_early_derate in the slice's settings, which its views are
# written against). A flat run reads the slices as netlists instead.
set slice_views [get_lib_cells -quiet */tlsrx_slice]
if {[llength $slice_views]} {
  set_timing_derate -cell_delay -late 1.0 $slice_views
  set_timing_derate -cell_delay -early 0.845 $slice_views
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# receive input from the packet parser, west edge
set receive_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 425 $receive_inputs
set_input_delay {*}$outside -min 0 $receive_inputs
set_output_delay {*}$outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output to the DMA engine, east edge
set transmit_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 470 $transmit_outputs
set_output_delay {*}$outside -min 0 $transmit_outputs
set_input_delay {*}$outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# The reset is asynchronous and enters a two-stage synchronizer. Only its
# wire to the first stage is bounded, to one period, and it has no hold check.
# The input delay only marks the first stage as a timed endpoint.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan, at the west and east edges beside the stream ports
set_input_delay {*}$outside -max 425 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
