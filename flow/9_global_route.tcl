source flow/common.tcl

load_tree_stage 8_cts
set block [ord::get_db_block]
set prefix $build_dir/reports/9_global_route

set_routing_adjustments
run_hook global_route

# the router writes a congestion report only where it overflows, so old ones go first
file delete ${prefix}_congestion_first.rpt ${prefix}_congestion.rpt
with_output_to_variable routing { global_route -congestion_report_file ${prefix}_congestion_first.rpt -verbose }
puts $routing
set out [open ${prefix}_first.rpt w]
puts $out $routing
close $out

# repair on the global routes, each change routed again
estimate_parasitics -global_routing
set before_setup [last_number {report_worst_slack -max -digits 1}]
set before_hold [last_number {report_worst_slack -min -digits 1}]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_limits
set slvt [assign_slvt 9_global_route]
repair_timing -setup -setup_margin $setup_margin
set after_setup [llength [$block getInsts]]
hold_repair
set hold_cells [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
global_connect
global_route -end_incremental
# the repaired design is routed again from scratch, with the bus ranges set on the repair's new nets
# too, since in trial runs the incremental routes left one or two overflowing gcells that a full route cleared
run_hook global_route
with_output_to_variable routing { global_route -congestion_report_file ${prefix}_congestion.rpt -verbose }
puts $routing
set out [open ${prefix}_final.rpt w]
puts $out $routing
close $out
estimate_parasitics -global_routing
check_legal 9_global_route
check_supplies 9_global_route

# overflow of the final routes, from the router's congestion table
set table [string range $routing [string first "Final congestion report" $routing] end]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> usage overflow_h overflow_v overflow]} {
    stop "the global route printed no congestion table"
}
report_clock_tree 9_global_route
report_stage 9_global_route [list \
    setup_wns_before_repair_ps $before_setup hold_wns_before_repair_ps $before_hold \
    design_and_setup_cells [expr {$after_setup - $before}] hold_cells $hold_cells {*}$slvt \
    routing_usage_pct $usage overflow $overflow]
if {$overflow > 0} {
    write_db ${prefix}_overflow.odb
    write_def ${prefix}_overflow.def
    stop "the global route ends with $overflow tracks of overflow, see ${prefix}_congestion.rpt"
}
save_stage 9_global_route
