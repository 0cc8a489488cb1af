# rows under the partitions' keep-outs go too, or a rail is left beside a
# partition with no strap to reach
cut_rows -halo_width_x $::env(PIPE_PIN_HALO) -halo_width_y $::env(PIPE_HALO)
