# Late path breakdown

# List where the time of each register's worst late path goes, for every
# register within the margin
report_failing_paths -format tsv -slack_max $::env(TIMING_MARGIN) -max_count 400 \
  -file $::env(TIMING_REPORTS)/failing_paths.tsv
puts "Timing: wrote failing_paths.tsv"
