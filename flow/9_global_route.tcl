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
proc final_route {} {
    run_hook global_route
    with_output_to_variable routing { global_route -congestion_report_file ${::prefix}_congestion.rpt -verbose }
    puts $routing
    set out [open ${::prefix}_final.rpt w]
    puts $out $routing
    close $out
    set table [string range $routing [string first "Final congestion report" $routing] end]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> usage overflow_h overflow_v overflow]} {
        stop "the global route printed no congestion table"
    }
    list $usage $overflow
}
lassign [final_route] usage overflow

# An overflow left by the full route sits where the repair's buffers crowd a dense cluster. The cells
# within a few microns of each overflowing gcell are spread by a site on each side and routed again.
set spread_rounds 0
while {$overflow > 0 && $spread_rounds < 3} {
    incr spread_rounds
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($spread_margin_um * $units)}]
    set crowded {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read_text ${prefix}_congestion.rpt]] {
        set box [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
            [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set bbox [$inst getBBox]
            if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] || [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
            dict set crowded [$inst getName] $inst
        }
    }
    puts "spread round $spread_rounds: $overflow tracks of overflow, [dict size $crowded] cells padded by a site"
    set_placement_padding -instances [dict values $crowded] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [dict values $crowded] -left 0 -right 0
    global_connect
    lassign [final_route] usage overflow
}
estimate_parasitics -global_routing
check_legal 9_global_route
check_supplies 9_global_route

report_clock_tree 9_global_route
report_stage 9_global_route [list \
    setup_wns_before_repair_ps $before_setup hold_wns_before_repair_ps $before_hold \
    design_and_setup_cells [expr {$after_setup - $before}] hold_cells $hold_cells {*}$slvt \
    routing_usage_pct $usage overflow $overflow spread_rounds $spread_rounds]
if {$overflow > 0} {
    write_db ${prefix}_overflow.odb
    write_def ${prefix}_overflow.def
    stop "the global route ends with $overflow tracks of overflow, see ${prefix}_congestion.rpt"
}
save_stage 9_global_route
