# the router's repair on extracted wires: each round resizes or buffers, routes the change and extracts again
repair_routed_timing -hold_margin $::routed_hold_margin -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

# the count that the stage reads is the router's own, after the repair rounds
detailed_route -check_only -output_drc $::build_dir/reports/10_detail_route_drc.rpt
