# the layout tool's own list of late registers and ports, with the share of
# logic, wire and skew in each path
report_failing_paths -format tsv -scene slow -slack_max 0 -max_count 200 \
  -file [file rootname $::env(TIMING_REPORT)].failing.tsv
