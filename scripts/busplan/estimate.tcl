source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set design [setting BUS_ESTIMATE_DESIGN ""]
set sdc [setting BUS_PLAN_SDC $sdc_func]
set plan_file [setting BUS_PLAN_DOC doc/bus_plan.rst]
set query_file [setting BUS_PLAN_QUERIES scripts/busplan/buses.tcl]
set only [setting BUS_PLAN_ONLY {}]
set report [setting BUS_ESTIMATE_REPORT build/busplan/estimate.txt]
set started [clock milliseconds]

set failures {}
set lines {}
proc say {message} {
    lappend ::lines $message
    puts $message
}
proc finish {} {
    foreach failure $::failures {
        say "FAIL $failure"
    }
    say [format "bus_estimate: %d failed on %s in %.0f s" [llength $::failures] $::design [expr {([clock milliseconds] - $::started) / 1000.0}]]
    file mkdir [file dirname $::report]
    set out [open $::report w]
    puts $out [join $::lines \n]
    close $out
    exit [expr {[llength $::failures] ? 1 : 0}]
}
proc give_up {message} {
    lappend ::failures $message
    finish
}

# plan and queries
source scripts/busplan/plan.tcl
source scripts/busplan/nets.tcl
if {[catch {read_bus_plan $plan_file} plan]} { give_up $plan }
set bus_plans [dict get $plan buses]
set bus_queries {}
if {[catch {source $query_file} message]} { give_up "can't read the queries in $query_file: $message" }
set buses [expr {$only ne "" ? [lmap name [split $only ,] { string trim $name }] : [dict keys $bus_plans]}]
foreach name $buses {
    if {![dict exists $bus_plans $name] || ![dict exists $bus_queries $name]} { give_up "bus '$name' is not both planned and queried" }
}
if {![file readable $design]} { give_up "can't read the placed design '$design'" }

# placed design at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
# the kit's fast RVT XOR, XNOR and half adder cells carry arcs that their slow views lack
suppress_message STA 1111
suppress_message STA 1122
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $design
}
read_sdc $sdc
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set clock ""
foreach candidate [all_clocks] {
    if {$clock eq "" || [get_property $candidate period] < [get_property $clock period]} { set clock $candidate }
}
set period [get_property $clock period]

proc is_port {object} { string match *dbBTerm $object }

proc sta_object {object} {
    expr {[is_port $object] ? [get_ports -quiet [$object getName]] : [sta::find_pin [$object getName]]}
}

# arrivals at the slow corner (max) or the fast one (min)
proc arrivals {object bound} {
    set key "$object $bound"
    if {[info exists ::arrival_cache($key)]} { return $::arrival_cache($key) }
    set pin [sta::find_pin [$object getName]]
    set times {}
    foreach edge {rise fall} {
        set time [expr {$pin eq "NULL" ? "" : [get_property $pin arrival_${bound}_$edge]}]
        lappend times [expr {[string is double -strict $time] && abs($time) < 1e9 ? $time : ""}]
    }
    set ::arrival_cache($key) $times
}

proc step_delay {from to inverting {bound max}} {
    lassign [arrivals $from $bound] from_rise from_fall
    lassign [arrivals $to $bound] to_rise to_fall
    if {$inverting} { lassign [list $from_fall $from_rise] from_rise from_fall }
    set delay -1
    if {$from_rise ne "" && $to_rise ne ""} { set delay [expr {max($delay, $to_rise - $from_rise)}] }
    if {$from_fall ne "" && $to_fall ne ""} { set delay [expr {max($delay, $to_fall - $from_fall)}] }
    return $delay
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# the bus plan check's sum of net delays and buffer or inverter delays from a start pin's output,
# the worst over every path through combinational cells alone; -1 where no start reaches the pin
proc reach {object} {
    if {[info exists ::wire_delay($object)]} { return $::wire_delay($object) }
    set ::wire_delay($object) -1
    set best -1
    set before ""
    if {[info exists ::is_start($object)]} {
        set best 0.0
    } elseif {[is_port $object] ? [$object getIoType] eq "OUTPUT" : [$object isInputSignal]} {
        set net [$object getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver ne ""} {
            set upstream [reach $driver]
            set delay [step_delay $driver $object 0]
            if {$upstream >= 0 && $delay >= 0} {
                set best [expr {$upstream + $delay}]
                set before $driver
            }
        }
    } elseif {![is_port $object]} {
        set inst [$object getInst]
        set kind [bus_cell_kind $inst]
        if {$kind ne "station"} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set upstream [reach $input]
                if {$upstream < 0} continue
                set delay 0.0
                if {$kind in {buffer inverter}} {
                    set delay [step_delay $input $object [expr {$kind eq "inverter"}]]
                    if {$delay < 0} continue
                }
                if {$upstream + $delay > $best} {
                    set best [expr {$upstream + $delay}]
                    set before $input
                }
            }
        }
    }
    set ::wire_delay($object) $best
    set ::back($object) $before
    return $best
}

proc path_start {object} {
    while {$::back($object) ne ""} { set object $::back($object) }
    return $object
}

proc path_of {object} {
    set pins {}
    while {$object ne ""} {
        set pins [linsert $pins 0 $object]
        set object $::back($object)
    }
    set lines {}
    set last -1
    foreach pin $pins {
        set delay $::wire_delay($pin)
        if {$delay == $last && $pin ne [lindex $pins end]} continue
        set cell [expr {[is_port $pin] ? "port" : [[[$pin getInst] getMaster] getName]}]
        lappend lines [format "%6.1f  %s (%s)" $delay [$pin getName] $cell]
        set last $delay
    }
    return $lines
}

# the estimate adds the port buffers itself, so the design must come from before the clock tree stage
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $input_port_buffer} {
            give_up "port [$bterm getName] is already buffered, so $design is not the placed design"
        }
    }
}

# hold buffers cost their slow delay on the bus for every ps they add at the fast corner
set slow_sum 0.0
set fast_sum 0.0
set sampled 0
foreach inst [$block getInsts] {
    if {[bus_cell_kind $inst] ne "buffer"} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "" || $output eq ""} continue
    set slow [step_delay $input $output 0 max]
    set fast [step_delay $input $output 0 min]
    if {$slow <= 0 || $fast <= 0} continue
    set slow_sum [expr {$slow_sum + $slow}]
    set fast_sum [expr {$fast_sum + $fast}]
    incr sampled
}
if {$fast_sum <= 0} { give_up "no buffer of the placed design has delays at both corners" }
set hold_ratio [expr {$slow_sum / $fast_sum}]

# port buffers as the clock tree stage puts them, scan_en free so that it gets one too
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }
bus_forget

# hold repair after the clock tree: a segment from or to a port, whose budget counts from the mean
# clock arrival, or into a register file, which is clocked from a buffer of its own beside the tree,
# needs the flow's margin against a clock anywhere in the kit's window around the mean arrival;
# between two registers the tree is balanced, so the margin alone is taken
set window [setting BUS_ESTIMATE_WINDOW_PS [expr {max(0.05 * $period, 30.0)}]]
set hold_target [expr {$hold_margin + $window}]

# repair settings of the layout being judged; a layout built with other settings gives its own
# (one hold pass and setup repair to zero slack are a guard and a margin of 0)
set repair_margin [setting BUS_ESTIMATE_SETUP_MARGIN_PS $setup_margin]
set hold_guard [setting BUS_ESTIMATE_HOLD_GUARD_PS $hold_setup_guard]

# setup repair first, then the two hold passes, as each repair stage runs them: a path under the
# margin is brought up to it in its bus segment, the first hold pass pads an end pin only while its
# path keeps the guard, and the second mends what still misses the hold margin while setup stays met
proc repaired {delay setup hold_slack target} {
    set gain 0.0
    if {$setup < $::repair_margin} {
        set gain [expr {min($::repair_margin - $setup, $delay)}]
        set setup [expr {$setup + $gain}]
    }
    set first 0.0
    if {$hold_slack < $target} {
        set first [expr {max(0.0, min(($target - $hold_slack) * $::hold_ratio, $setup - $::hold_guard))}]
    }
    set hold_slack [expr {$hold_slack + $first / $::hold_ratio}]
    set second 0.0
    if {$hold_slack < $::hold_margin} {
        set second [expr {max(0.0, min(($::hold_margin - $hold_slack) * $::hold_ratio, $setup - $first))}]
    }
    list $gain $first $second
}

say "bus delay estimate of $design"
say [format "slow corner with the constraints' derates, %.0f ps period of %s" $period [get_name $clock]]
say "wire: placement estimate with the layer RC averaged over each bus's planned layers, east-west and north-south apart"
say [format "cells: the placed design with %s on every input and %s on every output" $input_port_buffer $output_port_buffer]
say [format "setup: end pins under %g ps of slow setup slack are brought up to it in the segment" $repair_margin]
say [format "hold: end pins under %.1f ps of fast hold slack (margin %g ps, window %.1f ps) from or to a port or into a register file, under %g ps elsewhere," \
    $hold_target $hold_margin $window $hold_margin]
say [format "      gain %.2f slow ps per fast ps missing (%d buffers)" $hold_ratio $sampled]
say [format "hold: the first pass pads while the path keeps %g ps of setup slack, the second up to the margin while it keeps 0" $hold_guard]
say ""

# buses by their planned layers, so that the wires are estimated once per layer range
set results {}
foreach layers [lsort -unique [lmap name $buses { dict get $bus_plans $name layers }]] {
    set_wire_rc -signal -layers $layers
    estimate_parasitics -placement
    array unset ::arrival_cache
    foreach name $buses {
        if {[dict get $bus_plans $name layers] ne $layers} continue
        set worst {}
        set segments 0
        set padded 0
        set sped 0
        foreach leg [dict get $bus_queries $name] {
            array unset ::wire_delay
            array unset ::back
            array unset ::is_start
            set starts [bus_query [dict get $leg from]]
            set ends [bus_query [dict get $leg to]]
            if {[dict exists $leg skip]} { lappend ends {*}[bus_query [dict get $leg skip]] }
            foreach start $starts { set ::is_start($start) 1 }
            foreach end $ends {
                set delay [reach $end]
                if {$delay < 0} continue
                incr segments
                set slack [get_property [sta_object $end] slack_min]
                set setup [get_property [sta_object $end] slack_max]
                if {![string is double -strict $slack] || abs($slack) >= 1e9} { set slack 1e9 }
                if {![string is double -strict $setup] || abs($setup) >= 1e9} { set setup 1e9 }
                set start [path_start $end]
                set outside [expr {[is_port $start] || [is_port $end] || [[[$end getInst] getMaster] isBlock]}]
                lassign [repaired $delay $setup $slack [expr {$outside ? $hold_target : $hold_margin}]] gain first second
                set hold [expr {$first + $second}]
                if {$gain > 0} { incr sped }
                if {$hold > 0} { incr padded }
                set total [expr {$delay - $gain + $hold}]
                if {$worst eq "" || $total > [lindex $worst 0]} {
                    set worst [list $total $delay $hold $end [path_of $end] $gain $setup $slack]
                }
            }
        }
        dict set results $name [list $worst $segments $padded $sped]
    }
}

set rows {}
foreach name $buses {
    lassign [dict get $results $name] worst segments padded sped
    if {$worst eq ""} {
        set patterns [concat {*}[lmap leg [dict get $bus_queries $name] { concat {*}[dict values [dict get $leg from]] }]]
        lappend failures "$name: no figure, since no start pin reaches an end pin (from [join $patterns { }])"
        continue
    }
    lassign $worst total delay hold end path gain setup slack
    say "$name"
    say [format "  %d segments, %d end pins sped up by setup repair, %d padded for hold, layers %s" $segments $sped $padded [join [dict get $bus_plans $name layers] " "]]
    say [format "  worst: %.0f ps, %.0f of wire and cells, %.0f taken off by setup repair and %.0f of hold buffers, into %s (plan %s ps)" \
        $total $delay $gain $hold [$end getName] [dict get $bus_plans $name delay]]
    say [format "  end pin slack before repair: setup %.1f ps, hold %.1f ps at the fast corner" $setup $slack]
    foreach line $path { say "    $line" }
    lappend rows [list $name $segments [format "%.0f" $delay] [format "%.0f" [expr {$gain > 0 ? -$gain : 0}]] [format "%.0f" $hold] [format "%.0f" $total] \
        [format "%.1f%%" [expr {100.0 * $total / $period}]] [dict get $bus_plans $name delay]]
}

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        say [string trimright [join $cells "  "]]
    }
}

say ""
table {bus segments wire_ps setup_ps hold_ps estimate_ps share plan_ps} $rows
say ""
finish
