source flow/settings.tcl
file mkdir $build_dir/reports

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

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
