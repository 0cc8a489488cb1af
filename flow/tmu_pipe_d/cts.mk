# The 512 x 32 read takes about 6.45 ns of the period, so each bank's A_CLK
# comes off the register tree SRAM_CLOCK_LEAD ahead of the mean arrival at
# its address register and capture flops. The tree is built without the
# banks, which it would otherwise balance with the registers.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/sram_clock/detach.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tmu_pipe_d/sram_clock/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.6
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_INVERTER = sg13g2_inv_8
export SRAM_CLOCK_TRIM = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1

# The layout tool's repair stopped at zero on its own estimate, and sign-off's
# extraction then read the tag stage's path into the state gate 36 ps short,
# so repair aims 0.1 ns above zero.
export SETUP_SLACK_MARGIN = 0.1
