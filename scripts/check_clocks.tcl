source flow/settings.tcl

set def $::env(CHECK_DEF)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set changes [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]

# the kit's window around the mean arrival, 5% of the period or 30 ps, whichever is wider
set window_share 0.05
set window_least 30.0
set narrowed [expr {[info exists ::env(CHECK_WINDOW_PS)] ? $::env(CHECK_WINDOW_PS) : ""}]
set slew_limit 60.0

set failures {}
set lines {}
proc judge {ok message} {
    if {!$ok} { lappend ::failures $message }
}
proc say {message} {
    lappend ::lines $message
    puts $message
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
set block [ord::get_db_block]

# routed wires are extracted, a placement gets estimates
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built 1
read_sdc $sdc_func
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef check_clocks.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
# a bad case edits the design once its wires are read, so that the new nets stand without parasitics
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set_propagated_clock [all_clocks]

# registers under a clock gate, found through the gate's buffers
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    # a spare clock gate drives nothing
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set output [$load findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                } else {
                    dict set gated [$load getName] 1
                }
            }
        }
        set nets $next
    }
}

# registers on a path from an input or to an output, clock ports aside
set clock_ports [get_ports {clk ring_clk}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} { lappend inputs $port }
}
set port_registers {}
proc mark_registers {pins} {
    foreach pin $pins {
        if {![get_property $pin is_port]} { dict set ::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1 }
    }
}
set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
mark_registers [lmap path $paths { get_property $path endpoint }]
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
mark_registers [lmap path $paths { get_property $path startpoint }]

# arrival of each register's clock edge, midway between its early and late arrival
set arrivals {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set arrival [expr {($late + $early) / 2.0}]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend arrivals $clock [list [get_full_name $pin] $arrival [get_property $pin slew_max_rise] [$inst getName]]
}

# both clock pins of every register file, which the timer does not all count as register clocks
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq ""} { judge 0 "[$inst getName] has no pin $name"; continue }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} { judge 0 "no clock reaches [get_full_name $pin]"; continue }
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        dict lappend macro_pins [get_name [lindex $clocks 0]] [list [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
    }
}

say "clock arrivals at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires, in ps"
set means {}
foreach clock [lsort [dict keys $arrivals]] {
    set sinks [dict get $arrivals $clock]
    set period [get_property [get_clocks $clock] period]
    set window [expr {max($window_share * $period, $window_least)}]
    if {$narrowed ne ""} { set window [expr {min($window, $narrowed)}] }

    set total 0.0
    set gated_total 0.0
    set gated_count 0
    set low ""
    set high ""
    set slew 0.0
    foreach sink $sinks {
        lassign $sink pin arrival pin_slew cell
        set total [expr {$total + $arrival}]
        if {[dict exists $gated $cell]} {
            set gated_total [expr {$gated_total + $arrival}]
            incr gated_count
        }
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        set slew [expr {max($slew, $pin_slew)}]
    }
    set count [llength $sinks]
    set mean [expr {$total / $count}]
    dict set means $clock $mean
    set free_count [expr {$count - $gated_count}]
    set free_mean [expr {$free_count ? ($total - $gated_total) / $free_count : 0.0}]
    set gated_mean [expr {$gated_count ? $gated_total / $gated_count : $free_mean}]

    set worst 0.0
    set worst_pin ""
    set port_count 0
    set outside 0
    foreach sink $sinks {
        lassign $sink pin arrival pin_slew cell
        if {![dict exists $port_registers $cell]} continue
        incr port_count
        set off [expr {abs($arrival - $mean)}]
        if {$off > $window} { incr outside }
        if {$off > $worst} {
            set worst $off
            set worst_pin $pin
        }
    }

    say [format "%-8s %6d registers, insertion mean %.1f, range %.1f to %.1f, skew %.1f, largest clock pin slew %.1f" \
        $clock $count $mean $low $high [expr {$high - $low}] $slew]
    say [format "%-8s gated %d registers at %.1f, free %d at %.1f" $clock $gated_count $gated_mean $free_count $free_mean]
    say [format "%-8s %6d port registers, farthest %.1f from the mean (%s), window %.1f, %d outside" \
        $clock $port_count $worst $worst_pin $window $outside]
    if {[dict exists $macro_pins $clock]} {
        set macro_low ""
        set macro_high ""
        set macro_slew 0.0
        set macro_worst 0.0
        set macro_worst_pin ""
        foreach entry [dict get $macro_pins $clock] {
            lassign $entry pin arrival pin_slew
            if {$macro_low eq "" || $arrival < $macro_low} { set macro_low $arrival }
            if {$macro_high eq "" || $arrival > $macro_high} { set macro_high $arrival }
            set macro_slew [expr {max($macro_slew, $pin_slew)}]
            if {abs($arrival - $mean) > $macro_worst} {
                set macro_worst [expr {abs($arrival - $mean)}]
                set macro_worst_pin $pin
            }
        }
        say [format "%-8s %6d macro clock pins at %.1f to %.1f, farthest %.1f from the mean (%s), largest slew %.1f" \
            $clock [llength [dict get $macro_pins $clock]] $macro_low $macro_high $macro_worst $macro_worst_pin $macro_slew]
        # the register files are clocked as the registers that feed and read them
        judge [expr {$macro_worst <= $window}] [format "%s: macro clock pin %s lies %.1f ps from the mean, over %.1f" $clock $macro_worst_pin $macro_worst $window]
        if {$corner eq "typical"} {
            judge [expr {$macro_slew <= $slew_limit}] [format "%s: macro clock pin slew %.1f ps over %.0f ps" $clock $macro_slew $slew_limit]
        }
    }
    judge [expr {$port_count > 0}] "$clock reaches no port register"
    judge [expr {$outside == 0}] [format "%s: %d port registers lie more than %.1f ps from the mean, farthest %s at %.1f" $clock $outside $window $worst_pin $worst]
    if {$corner eq "typical"} {
        judge [expr {$slew <= $slew_limit}] [format "%s: clock pin slew %.1f ps over %.0f ps" $clock $slew $slew_limit]
    }
}
judge [expr {[dict size $arrivals] == 2}] "[dict size $arrivals] clocks reach registers, 2 expected"

# flops that an ECO's change list takes, each on the clock of the register whose clock net it joins
if {$changes ne ""} {
    set taken_flops {}
    set joined {}
    if {[catch {open $changes} channel]} {
        judge 0 "cannot read the change list $changes"
    } else {
        foreach line [split [read $channel] \n] {
            set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
            if {[llength $words] == 2 && [lindex $words 0] eq "take" && [regexp {^spare_i\d+_flop_\d+$} [lindex $words 1]]} {
                lappend taken_flops [lindex $words 1]
            }
            if {[llength $words] == 4 && [lindex $words 0] eq "connect" && [lindex $words 2] eq "CLK"} {
                dict set joined [lindex $words 1] [lindex $words 3]
            }
        }
        close $channel
    }
    set clock_of {}
    dict for {clock sinks} $arrivals {
        foreach sink $sinks {
            lassign $sink pin arrival pin_slew cell
            dict set clock_of [string map {\\ {}} $cell] [list $clock $arrival]
        }
    }
    set per_clock {}
    foreach flop $taken_flops {
        if {![dict exists $clock_of $flop]} {
            judge 0 "the taken flop $flop is on no clock"
            continue
        }
        lassign [dict get $clock_of $flop] clock arrival
        dict incr per_clock $clock
        set word [expr {[dict exists $joined $flop] ? [dict get $joined $flop] : ""}]
        set partner ""
        regexp {^(.+)/CLK$} $word -> partner
        say [format "%-8s taken flop %s at %.1f, %+.1f from the mean, clock net %s" $clock $flop $arrival \
            [expr {$arrival - [dict get $means $clock]}] [expr {$word eq "" ? "as placed" : "of $word"}]]
        if {$partner ne ""} {
            set wanted [expr {[dict exists $clock_of $partner] ? [lindex [dict get $clock_of $partner] 0] : "no clock"}]
            judge [expr {$wanted eq $clock}] "the taken flop $flop is on $clock, but $partner, whose clock net it joins, is on $wanted"
        }
    }
    say "taken flops of $changes: [llength $taken_flops], [join [lmap {clock count} $per_clock { list $count on $clock }] {, }]"
}

foreach failure $failures {
    say "FAIL $failure"
}
if {$report ne ""} {
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
if {[llength $failures]} {
    exit 1
}
puts "clock check passed at the $corner corner"
