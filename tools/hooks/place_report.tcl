report_failing_paths > $::build_dir/reports/place_failing_paths.rpt
check_routability -report_file $::build_dir/reports/place_routability.rpt
