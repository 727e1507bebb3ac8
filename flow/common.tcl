source flow/settings.tcl
file mkdir $build_dir/reports
set stage_start [clock seconds]

proc stop {message} {
    puts "FLOW STOP: $message"
    exit 1
}

proc run_hook {stage} {
    if {[file exists tools/hooks/$stage.tcl]} {
        source tools/hooks/$stage.tcl
    }
}

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# a warning while reading the constraints, such as a name that matches nothing, ends the run
proc read_checked_sdc {sdc} {
    with_output_to_variable log { read_sdc $sdc }
    puts -nonewline $log
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $log line]} {
        stop "$sdc does not read cleanly: $line"
    }
}

# the asynchronous resets have no input delay, only their set_max_delay, so that gap is left to sign-off
proc check_constraints {stage} {
    set report $::build_dir/reports/${stage}_check_setup.rpt
    with_output_to_variable log {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks -clock_gating
    }
    set out [open $report w]
    puts -nonewline $out $log
    close $out
    if {[string trim $log] ne ""} {
        puts $log
        stop "check_setup finds gaps in the constraints, see $report"
    }
}

# every supply pin of every instance sits on a supply net of its own kind
proc check_supplies {stage args} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        stop "$stage: [llength $loose] supply pins are not on their supply net, first [lrange $loose 0 9]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid {*}$args -net $net -error_file $::build_dir/reports/${stage}_$net.grid.rpt} message]} {
            stop "$stage: the $net grid is not connected: $message"
        }
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_checked_sdc $::sdc_func
}

# slow and fast corners in one session, setup repaired at the first and hold at both
# the kit's fast RVT XOR and XNOR cells carry arcs that their slow views lack, which the timer
# passes by with a warning as soon as it first times the design, often inside read_sdc
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [set ::${corner}_libs] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    suppress_message STA 1122
}

# a stage behind the clock tree: port budgets count from the registers' mean clock arrival,
# which needs the parasitics before the constraints are read, and again after their loads
proc load_tree_stage {stage} {
    read_corner_libraries {slow fast}
    read_db $::build_dir/$stage.odb
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
    unset_dont_use $::delay_cells
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_checked_sdc $::sdc_func
    estimate_parasitics -placement
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

proc check_legal {stage} {
    set report $::build_dir/reports/${stage}_check_placement.rpt
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        stop "$stage: the placement is not legal: $message"
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# markers in a report of the router's checker
proc route_violations {report} {
    llength [regexp -all -inline -line {^\s*violation type:} [read_text $report]]
}

proc last_number {command} {
    with_output_to_variable text { uplevel #0 $command }
    lindex [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?} $text] end
}

# clock arrival and skew at each corner
proc report_clock_tree {stage} {
    set out [open $::build_dir/reports/${stage}_clocks.rpt w]
    foreach scene {slow fast} {
        with_output_to_variable latency { report_clock_latency -scenes $scene -digits 1 }
        with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
        puts $out "corner $scene\n$latency\n$skew"
    }
    close $out
}

# paths, limits and the stage's figures; setup at the slow corner, hold at either, and the limits with
# scan_en free, since sign-off holds every mode to them and a constant hides its tree's slew
proc report_stage {stage {extra {}}} {
    set prefix $::build_dir/reports/$stage
    report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > ${prefix}_hold.rpt
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
    set_case_analysis 0 [get_ports scan_en]
    set figures [list \
        stage $stage \
        setup_wns_ps [last_number {report_worst_slack -max -digits 1}] \
        setup_tns_ps [last_number {report_tns -digits 1}] \
        hold_wns_ps [last_number {report_worst_slack -min -digits 1}]]
    with_output_to_variable area { report_design_area }
    regexp {area\s+([0-9.]+)\s+\S+\s+([0-9.]+)%} $area -> design_area utilization
    lappend figures area_um2 $design_area utilization_pct $utilization instances [llength [[ord::get_db_block] getInsts]]
    lappend figures {*}$extra seconds [expr {[clock seconds] - $::stage_start}]
    set out [open ${prefix}_summary.rpt w]
    foreach {key value} $figures {
        puts $out [format "%-34s %s" $key $value]
    }
    close $out
    puts [read_text ${prefix}_summary.rpt]
}

# hold cells go first only where every path through them keeps the setup guard, so that a net shared
# with a near-critical path is not delayed for a branch that needs hold; a second pass mends the rest
proc hold_repair {} {
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_guard
    repair_timing -hold -hold_margin $::hold_margin
}

# the functional constraints hold scan_en at 0, which hides the slew of its tree from the repair,
# so the limits are repaired with it free
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# threshold voltage ahead of sizing: every cell on a path under slvt_slack_ps at the slow corner takes the
# SLVT flavor of its own footprint, worst paths first, until no such path has a cell left to change or the
# share reaches slvt_share_cap. A flavor change moves no cell and adds no wire, where sizing and buffering
# add area in the crowded band above the macro row; it costs leakage, which the stage reports.
# Clock tree cells, clock gates, flops and latches and the bus plan's marked repeaters keep their flavor: a faster
# flop also speeds every hold path from it, its scan link to the next flop included.
proc assign_slvt {stage} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {$flavor eq "SL"} { incr slvt }
    }
    set cap [expr {int($::slvt_share_cap * $cells)}]
    set leakage_before [total_leakage]
    set slack_before [last_number {report_worst_slack -max -digits 1}]
    set changed 0
    set rounds 0
    while {$slvt < $cap && $rounds < 20} {
        incr rounds
        set round_changed 0
        # the command takes the library's time unit, ps
        foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::slvt_slack_ps] {
            foreach point [$path points] {
                set inst [[$point pin] instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [get_full_name $inst]
                set db_inst [$block findInst $name]
                if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [regexp {^clk(buf|load)} $name]} continue
                set master [[$db_inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]} continue
                if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
                replace_cell [get_cells $name] ${stem}SL
                incr slvt
                incr changed
                incr round_changed
                if {$slvt >= $cap} break
            }
            if {$slvt >= $cap} break
        }
        if {$round_changed == 0} break
    }
    set leakage_after [total_leakage]
    set out [open $::build_dir/reports/${stage}_slvt.rpt w]
    puts $out [format "cells %d, SLVT %d (%.2f%%, cap %.0f%%), changed %d in %d rounds" $cells $slvt \
        [expr {100.0 * $slvt / $cells}] [expr {100.0 * $::slvt_share_cap}] $changed $rounds]
    puts $out [format "setup WNS %s ps before, %s ps after" $slack_before [last_number {report_worst_slack -max -digits 1}]]
    puts $out [format "leakage at the slow corner %.3f mW before, %.3f mW after" [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]
    close $out
    puts [read_text $::build_dir/reports/${stage}_slvt.rpt]
    return [list slvt_changed $changed slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]]
}

proc total_leakage {} {
    with_output_to_variable power { report_power -scene slow }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
        stop "report_power printed no total"
    }
    return $leakage
}

# tracks held back for the detailed router's vias and pin access
proc set_routing_adjustments {} {
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
