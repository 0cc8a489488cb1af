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
# in shift every flop takes its scan input, clock gates stay open and resets bypass the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# the neighbours keep their functional budgets while the unit shifts
set frag_in [get_ports {frag_valid frag_data[*] frag_keep[*] frag_cfg}]
set_input_delay {*}$outside -max 2.9 $frag_in
set_input_delay {*}$outside -min 0.0 $frag_in
set_output_delay {*}$outside -max 2.9 [get_ports frag_ready]
set_output_delay {*}$outside -min 0.0 [get_ports frag_ready]

set pix_out [get_ports {pix_valid pix_data[*] pix_keep[*] pix_err[*]}]
set_input_delay {*}$outside -max 3.3 [get_ports pix_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$outside -max 3.3 $pix_out
set_output_delay {*}$outside -min 0.0 $pix_out

set axi_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$outside -max 4.0 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 4.0 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# reset
# in test mode rst_n reaches every flop through the synchronizer bypass under the
# tester's control, so it keeps the three quarters of the period that the scan inputs have
# inside, with no hold check
set_max_delay -ignore_clock_latency [expr {0.75 * $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
