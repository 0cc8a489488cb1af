# 150 MHz grade: clk at 6.666 ns in function; everything else as released
set clk_period 6.666
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# test_mode is low in function, which keeps the reset synchronizer and the SRAMs in use
set_case_analysis 0 [get_ports test_mode]
# sign-off holds scan_en low, and the flow leaves it free with the budget of every
# other input so that hold repair also sees the shift paths into the scan inputs
set scan_en_free [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the top owns 70% of the period on each side of the boundary, which leaves 30% from
# an input pin to its first register and from the last register to an output pin
set boundary [expr {0.7 * $clk_period}]

# fragments
set frag_in [get_ports {frag_valid frag_data[*] frag_last frag_lane}]
set_input_delay {*}$outside -max $boundary $frag_in
set_input_delay {*}$outside -min 0.0 $frag_in
set_output_delay {*}$outside -max $boundary [get_ports frag_ready]
set_output_delay {*}$outside -min 0.0 [get_ports frag_ready]

# pixels
set pix_out [get_ports {pix_valid pix_data[*] pix_last pix_lane pix_err}]
set_input_delay {*}$outside -max $boundary [get_ports pix_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$outside -max $boundary $pix_out
set_output_delay {*}$outside -min 0.0 $pix_out

# configuration
set cfg_in [get_ports {cfg_valid cfg_level[*] cfg_lo_s[*] cfg_lo_t[*]}]
set_input_delay {*}$outside -max $boundary $cfg_in
set_input_delay {*}$outside -min 0.0 $cfg_in

# line requests
set miss_out [get_ports {miss_valid miss_level[*] miss_tile_s[*] miss_tile_t[*]}]
set_input_delay {*}$outside -max $boundary [get_ports miss_ready]
set_input_delay {*}$outside -min 0.0 [get_ports miss_ready]
set_output_delay {*}$outside -max $boundary $miss_out
set_output_delay {*}$outside -min 0.0 $miss_out

# line fills
set fill_in [get_ports {fill_valid fill_data[*] fill_last fill_err}]
set_input_delay {*}$outside -max $boundary $fill_in
set_input_delay {*}$outside -min 0.0 $fill_in

# scan ports
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$scan_en_free} {
    set_input_delay {*}$outside -max $boundary [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# reset
# rst_n comes from the top's synchronizer and is synchronized again here against the
# partition's own clock tree, so it is bounded to the input share with no hold check
set_max_delay -ignore_clock_latency [expr {$clk_period - $boundary}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
