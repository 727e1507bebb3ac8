source flow/common.tcl

load_stage 7_repeaters
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set prefix $build_dir/reports/place
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
with_output_to_variable worst { report_wns -digits 1 }
with_output_to_variable total { report_tns -digits 1 }
with_output_to_variable worst_hold { report_wns -min -digits 1 }
run_hook place_report

# congestion from a global route
with_output_to_variable routing { global_route -allow_congestion -verbose -congestion_report_file ${prefix}_congestion.rpt }
set out [open ${prefix}_global_route.rpt w]
puts $out $routing
close $out
set final [string first "Final congestion report" $routing]
set overflow [lrange [split [string range $routing $final end] \n] 0 12]

# static drop, with the macros' full-rate power added to their Liberty's as sign-off does
# the platform leaves M8 and M9 without resistance, so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + [dict get $macro_power $master]}]
    }
}
report_power > ${prefix}_power.rpt
set drops {}
foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net -source_type FULL -voltage_file ${prefix}_$net.voltage.csv }
    lappend drops $net [regexp -all -inline -line {^.*(?:drop|voltage).*$} $drop]
}

set summary [open ${prefix}_summary.rpt w]
puts $summary "setup $worst"
puts $summary "setup $total"
puts $summary "hold $worst_hold"
puts $summary [join $overflow \n]
foreach {net lines} $drops {
    puts $summary "$net: [join $lines "\n$net: "]"
}
close $summary
puts [read [open ${prefix}_summary.rpt]]
