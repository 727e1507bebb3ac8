source flow/common.tcl

load_tree_stage 13_reset_eco
set block [ord::get_db_block]
set prefix $build_dir/reports/final

# extracted wires at both corners; the constraints are read again on them, so that the
# reference register of the port budgets is the one nearest the extracted mean arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_checked_sdc $sdc_func
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

report_clock_tree final

# scan_en reaches every scan flop through its buffer tree; it is timed only in shift, at 10 ns
unset_case_analysis [get_ports scan_en]
with_output_to_variable path { report_checks -from [get_ports scan_en] -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 1 }
set out [open ${prefix}_scan_enable.rpt w]
puts $out $path
close $out
if {![regexp {([0-9.]+)\s+data arrival time} $path -> scan_enable_ps]} {
    stop "no path from scan_en"
}
set_case_analysis 0 [get_ports scan_en]

report_stage final [list scan_enable_arrival_ps $scan_enable_ps]

# static drop at the slow corner, with the macros' full-rate power added to their Liberty's as sign-off does
# the platform leaves M8 and M9 without resistance, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene slow]] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + [dict get $macro_power $master]}]
    }
}
report_power -scene slow > ${prefix}_power.rpt
set out [open ${prefix}_drop.rpt w]
foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net -corner slow -source_type FULL }
    puts $out "$net\n[join [regexp -all -inline -line {^.*(?:drop|voltage).*$} $drop] \n]"
}
close $out

# the same drop with the register files at the specified figure alone, without their abstracts' own power
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
set out [open ${prefix}_drop_specified.rpt w]
foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net -corner slow -source_type FULL }
    puts $out "$net\n[join [regexp -all -inline -line {^.*(?:drop|voltage).*$} $drop] \n]"
}
close $out

# one line a stage, from the stages' own figures
set columns {setup_wns_ps setup_tns_ps hold_wns_ps overflow router_violations area_um2 utilization_pct instances seconds}
set out [open $build_dir/reports/run_record.rpt w]
puts $out [format "%-16s %10s %12s %10s %9s %10s %9s %6s %10s %8s" stage {setup WNS} {setup TNS} {hold WNS} overflow violations {area um2} util cells seconds]
foreach stage {8_cts 9_global_route 10_detail_route 11_fill 12_repeater_eco 13_reset_eco final} {
    set figures {}
    set summary [open $build_dir/reports/${stage}_summary.rpt]
    foreach line [split [read $summary] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $summary
    set row [list $stage]
    foreach column $columns {
        lappend row [expr {[dict exists $figures $column] ? [dict get $figures $column] : "-"}]
    }
    puts $out [format "%-16s %10s %12s %10s %9s %10s %9s %6s %10s %8s" {*}$row]
}
close $out
puts [read_text $build_dir/reports/run_record.rpt]
