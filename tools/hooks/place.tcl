report_failing_paths -max_count 40 -file $::build_dir/place/failing_paths.rpt
