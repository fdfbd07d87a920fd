# Flow slice, mode shift. Times in ps, loads in fF.

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is data in this mode, timed from its port to every scan
# flop's SE pin and clock gate's test enable against the shift clock.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their own delays get 10%.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port meets a register of the engine in the same spine column.
# The engine gets 400 ps for its clock-to-output, the hop across the spine
# and the skew between the levels; the slice keeps the rest of the cycle.
set hop_max 400
set hop_min 15

# ingress interface and reset, from the steer column
set ingress_inputs [get_ports {ing_valid ing_first ing_last ing_data[*] ing_keep[*] ing_desc[*] ing_tail[*] rst_n}]
set_input_delay {*}$outside -max $hop_max $ingress_inputs
set_input_delay {*}$outside -min $hop_min $ingress_inputs

set ingress_credits [get_ports {ing_beat_credit ing_desc_credit}]
set_output_delay {*}$outside -max $hop_max $ingress_credits
set_output_delay {*}$outside -min 0 $ingress_credits

# egress interface, to the merge column
set_input_delay {*}$outside -max $hop_max [get_ports egr_grant]
set_input_delay {*}$outside -min $hop_min [get_ports egr_grant]

set egress_outputs [get_ports {egr_ready egr_ready_last egr_valid egr_last egr_data[*] egr_keep[*] egr_status[*]}]
set_output_delay {*}$outside -max $hop_max $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# scan
set_input_delay {*}$outside -max $hop_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $hop_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
