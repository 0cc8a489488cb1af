# clock tree as B0's, built of buffers alone: left free, the tree builder
# took inverters at C's top, whose timing model then drifted from the level
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" $(LAYOUT_CTS_ARGS)
