# the router's own check of the filled layout, rules and wiring
file delete $::build_dir/reports/11_fill_drc.rpt
detailed_route -check_only -output_drc $::build_dir/reports/11_fill_drc.rpt
set faults [check_wiring -verbose]
if {$faults > 0} {
    stop "the wiring has $faults faults"
}
