source flow/common.tcl

load_stage 6_global_place
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook detail_place

detailed_placement
optimize_mirroring

set report $build_dir/reports/7_check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $report} message]} {
    stop "the placement is not legal: $message"
}
check_constraints 7_detail_place
check_supplies 7_detail_place

save_stage 7_detail_place
write_verilog $build_dir/7_detail_place.v
