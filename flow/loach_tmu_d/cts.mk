# clock tree as C's, of buffers alone and held to the Liberty fanout limit of
# 8, with the partitions' clock pins balanced by their views' insertion delay
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" $(LAYOUT_CTS_ARGS)

# port budgets follow the tree, so repair waits for the constraints to be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export CONSTRAINTS_SOURCE ?= $(SDC_FILE)

export HOLD_SLACK_MARGIN = 0.05
