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
# test_mode is low in function, which keeps the reset synchronizers and the SRAMs in use
set_case_analysis 0 [get_ports test_mode]
# sign-off holds scan_en low, and the flow leaves it free with the scan ports' budget
# so that hold repair also sees the shift paths into the scan inputs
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

# fragment interface
set frag_in [get_ports {frag_valid frag_data[*] frag_keep[*] frag_cfg}]
set_input_delay {*}$outside -max 2.9 $frag_in
set_input_delay {*}$outside -min 0.0 $frag_in
set_output_delay {*}$outside -max 2.9 [get_ports frag_ready]
set_output_delay {*}$outside -min 0.0 [get_ports frag_ready]

# pixel interface
set pix_out [get_ports {pix_valid pix_data[*] pix_keep[*] pix_err[*]}]
set_input_delay {*}$outside -max 3.3 [get_ports pix_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$outside -max 3.3 $pix_out
set_output_delay {*}$outside -min 0.0 $pix_out

# axi read master
set axi_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$outside -max 4.0 $axi_in
set_input_delay {*}$outside -min 0.0 $axi_in
set_output_delay {*}$outside -max 4.0 $axi_out
set_output_delay {*}$outside -min 0.0 $axi_out

# scan ports
# the tester keeps a quarter of the period outside, in function as in shift
set test_budget [expr {0.25 * $clk_period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$scan_en_free} {
    set_input_delay {*}$outside -max $test_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# reset
# rst_n is asserted asynchronously and released only through the two-flop
# synchronizer, so its path from the pin is bounded to one period with no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
