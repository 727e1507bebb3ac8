# Every setup and hold endpoint of a routed layout at one corner, with the constraints as they stand
# (the core period of constraints/func.sdc), written as one row an endpoint for path_groups.py to sort
# by cause, and the full worst path of each endpoint kept for the excerpts.
# One corner a session, so that no corner's delays leak into another's.
#   PERIOD_DB      routed database
#   PERIOD_SPEF    extracted parasitics of that corner
#   PERIOD_CORNER  slow, typical or fast
#   PERIOD_OUT     folder for endpoints_<corner>.tsv and paths_<corner>.rpt
source flow/settings.tcl
foreach name {PERIOD_DB PERIOD_SPEF PERIOD_CORNER PERIOD_OUT} {
    if {![info exists ::env($name)]} { puts "period_report: $name is not set"; exit 1 }
}
set corner $::env(PERIOD_CORNER)
set out_dir $::env(PERIOD_OUT)
file mkdir $out_dir
set libs [dict get {slow slow_libs typical typical_libs fast fast_libs} $corner]
foreach lib [concat [set $libs] $macro_libs] { read_liberty $lib }
suppress_message STA 1122
read_db $::env(PERIOD_DB)
read_spef $::env(PERIOD_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func

proc endpoint_rows {side limit} {
    set rows {}
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 -slack_max 1e30] {
        set slack [$path slack]
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        set sclock [$path startpoint_clock]
        set sclock [expr {$sclock in {NULL {}} ? "-" : [get_name $sclock]}]
        set eclock [$path endpoint_clock]
        set eclock [expr {$eclock in {NULL {}} ? "-" : [get_name $eclock]}]
        lappend rows [list [format %.1f [expr {$slack * 1e12}]] $start $end $sclock $eclock]
    }
    return $rows
}

set tsv [open $out_dir/endpoints_$corner.tsv w]
puts $tsv "check\tslack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
foreach {side check} {max setup min hold} {
    set rows [endpoint_rows $side 1000000]
    if {![llength $rows]} { puts "period_report: no $check paths found"; exit 1 }
    foreach row $rows { puts $tsv "$check\t[join $row \t]" }
}
close $tsv

# full paths of the 400 worst setup endpoints and the 100 worst hold endpoints
set rpt [open $out_dir/paths_$corner.rpt w]
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
}
puts $rpt $text
with_output_to_variable text {
    report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
}
puts $rpt $text
close $rpt
puts "period_report: $corner done"
