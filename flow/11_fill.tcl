source flow/common.tcl

load_tree_stage 10_detail_route
set block [ord::get_db_block]
set prefix $build_dir/reports/11_fill

# every gap in the rows filled; decaps stay out, since those placed after routing can break spacing to its wires
filler_placement $fill_cells
global_connect
check_legal 11_fill
check_supplies 11_fill

# the router's checker on the filled layout, and the wiring traced for opens
run_hook fill
if {![file exists ${prefix}_drc.rpt]} {
    drt::check_drc -output_file ${prefix}_drc.rpt
}
set violations [route_violations ${prefix}_drc.rpt]
if {$violations > 0} {
    stop "the filled layout has $violations routing violations, see ${prefix}_drc.rpt"
}

save_stage 11_fill
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
report_stage 11_fill [list fill_cells $fillers router_violations $violations]
