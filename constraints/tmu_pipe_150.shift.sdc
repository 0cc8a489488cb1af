# 150 MHz grade: scan shift at 40 ns, as released
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# in shift every flop takes its scan input, clock gates stay open and resets bypass the synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the top owns 70% of the period on each side of the boundary, as in function
set boundary [expr {0.7 * $clk_period}]

# scan ports
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional pins
set signal_in [get_ports {frag_valid frag_data[*] frag_last frag_lane pix_ready cfg_valid cfg_level[*]
    cfg_lo_s[*] cfg_lo_t[*] miss_ready fill_valid fill_data[*] fill_last fill_err}]
set signal_out [get_ports {frag_ready pix_valid pix_data[*] pix_last pix_lane pix_err
    miss_valid miss_level[*] miss_tile_s[*] miss_tile_t[*]}]
set_input_delay {*}$outside -max $boundary $signal_in
set_input_delay {*}$outside -min 0.0 $signal_in
set_output_delay {*}$outside -max $boundary $signal_out
set_output_delay {*}$outside -min 0.0 $signal_out

# reset
# in test mode rst_n reaches every flop through the synchronizer bypass under the
# tester's control, so it keeps the input share of the period with no hold check
set_max_delay -ignore_clock_latency [expr {$clk_period - $boundary}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
