source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def $::env(BUS_PLAN_DEF)
set sdc [setting BUS_PLAN_SDC $sdc_func]
set plan_file [setting BUS_PLAN_DOC doc/bus_plan.rst]
set query_file [setting BUS_PLAN_QUERIES scripts/busplan/buses.tcl]
set only [setting BUS_PLAN_ONLY {}]
set parasitics [setting BUS_PLAN_PARASITICS auto]
set report [setting BUS_PLAN_REPORT build/busplan/bus_plan.rpt]
set started [clock milliseconds]

set failures {}
set lines {}
proc judge {ok message} {
    if {!$ok} { lappend ::failures $message }
    return $ok
}
proc say {message} {
    lappend ::lines $message
    puts $message
}
proc finish {} {
    foreach failure $::failures {
        say "FAIL $failure"
    }
    say [format "check_bus_plan: %d failed on %s in %.0f s" [llength $::failures] $::def [expr {([clock milliseconds] - $::started) / 1000.0}]]
    file mkdir [file dirname $::report]
    set out [open $::report w]
    puts $out [join $::lines \n]
    close $out
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# plan figures, from the bus table of the plan
proc read_plan {file} {
    set text [read [open $file]]
    set start [string first "\nBuses\n-----" $text]
    set table [string first ".. list-table::" $text $start]
    if {$start < 0 || $table < 0} { return {} }
    set rows {}
    set row {}
    set cell ""
    foreach line [lrange [split [string range $text $table end] \n] 1 end] {
        if {[regexp {^\S} $line]} break
        if {[regexp {^   \* - (.*)$} $line -> first]} {
            if {[llength $row] || $cell ne ""} { lappend rows [concat $row [list $cell]] }
            set row {}
            set cell $first
        } elseif {[regexp {^     - (.*)$} $line -> next]} {
            lappend row $cell
            set cell $next
        } elseif {[regexp {^       (\S.*)$} $line -> more]} {
            append cell " $more"
        }
    }
    if {[llength $row] || $cell ne ""} { lappend rows [concat $row [list $cell]] }
    set heading [lindex $rows 0]
    if {[lindex $heading 0] ne "Bus" || [llength $heading] != 9} { return {} }
    set plan {}
    foreach row [lrange $rows 1 end] {
        lassign $row name width from route station layers repeaters delay share
        set counts [regexp -all -inline {\d+} [string map {, ""} $repeaters]]
        dict set plan $name [dict create width $width from $from route $route station $station \
            layers [lsort -unique [regexp -all -inline {M\d+} $layers]] layer_text $layers \
            repeaters [expr {[llength $counts] ? [lindex $counts end] : 0}] delay $delay share $share \
            budget [expr {[regexp {of (\d+) ps} $share -> budget] ? $budget : ""}]]
    }
    return $plan
}
set plan [read_plan $plan_file]
if {![dict size $plan]} {
    judge 0 "no bus table found in $plan_file"
    finish
}

# queries of each bus
set queries {}
proc bus {name body} {
    set legs {}
    set leg {}
    foreach {key value} $body {
        if {$key eq "leg"} {
            lappend legs $value
        } else {
            dict set leg $key $value
        }
    }
    if {[dict size $leg]} { lappend legs $leg }
    dict set ::queries $name $legs
}
source $query_file
source scripts/busplan/plan.tcl
set access_layers [dict get [read_bus_plan $plan_file] match access_layers]
foreach name [dict keys $plan] {
    judge [dict exists $queries $name] "bus '$name' of the plan has no query in $query_file"
}
foreach name [dict keys $queries] {
    judge [dict exists $plan $name] "query '$name' names no bus of the plan"
}
set buses [expr {$only ne "" ? [lmap name [split $only ,] { string trim $name }] : [dict keys $plan]}]
foreach name $buses {
    if {![judge [expr {[dict exists $plan $name] && [dict exists $queries $name]}] "bus '$name' is not both planned and queried"]} { finish }
}

# design and timing at the slow corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $def
read_sdc $sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
source $platform_dir/setRC.tcl

set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
if {$parasitics eq "auto"} {
    set parasitics [expr {$wired ? "extract" : "placement"}]
}
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    judge 0 "BUS_PLAN_PARASITICS is '$parasitics', not placement, extract or auto"
    finish
}
set routed [expr {$wired > 0}]

# arrivals are read pin by pin below, so the timing graph is built first
with_output_to_variable worst_slack { report_worst_slack -max -digits 1 }

# the core clock, the fastest one
set clock ""
foreach candidate [all_clocks] {
    if {$clock eq "" || [get_property $candidate period] < [get_property $clock period]} { set clock $candidate }
}
set period [get_property $clock period]
set limit [setting BUS_PLAN_LIMIT_PS [expr {0.60 * $period}]]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

say "bus plan check of $def"
say [format "parasitics %s, worst setup slack %s ps, limit %.0f ps (%.0f%% of the %.0f ps period of %s)" $parasitics [lindex $worst_slack end] $limit [expr {100.0 * $limit / $period}] $period [get_name $clock]]
say "wire and repeater delay: the largest sum of net delays and buffer or inverter delays on any path from a"
say "launching pin's output to a capturing pin, at the slow corner with the constraints' derates"
say ""

# objects by query, as database pins and ports
proc query {spec} {
    set found {}
    foreach {kind patterns} $spec {
        if {$kind eq "pins"} {
            foreach pin [get_pins -quiet $patterns] {
                lappend found [sta::sta_to_db_pin $pin]
            }
        } elseif {$kind eq "ports"} {
            foreach port [get_ports -quiet $patterns] {
                lappend found [sta::sta_to_db_port $port]
            }
        } else {
            error "query kind '$kind' is neither pins nor ports"
        }
    }
    return $found
}

proc is_port {object} { string match *dbBTerm $object }
proc station_of {object} {
    set name [expr {[is_port $object] ? [$object getName] : [[$object getInst] getName]}]
    regsub -all {\\?\[\d+\\?\]} $name {} name
    regsub {\$.*$} $name {} name
    regsub -all {\d+} $name N name
    return $name
}

proc location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc arrivals {object} {
    if {[info exists ::arrival_cache($object)]} { return $::arrival_cache($object) }
    set pin [sta::find_pin [$object getName]]
    set times {}
    foreach edge {rise fall} {
        set time [expr {$pin eq "NULL" ? "" : [get_property $pin arrival_max_$edge]}]
        lappend times [expr {[string is double -strict $time] && abs($time) < 1e9 ? $time : ""}]
    }
    set ::arrival_cache($object) $times
}

# delay from one pin to the next, -1 where the timer has no arrival at either
proc step_delay {from to inverting} {
    lassign [arrivals $from] from_rise from_fall
    lassign [arrivals $to] to_rise to_fall
    if {$inverting} { lassign [list $from_fall $from_rise] from_rise from_fall }
    set delay -1
    if {$from_rise ne "" && $to_rise ne ""} { set delay [expr {max($delay, $to_rise - $from_rise)}] }
    if {$from_fall ne "" && $to_fall ne ""} { set delay [expr {max($delay, $to_fall - $from_fall)}] }
    return $delay
}

proc repeater_kind {master} {
    set name [$master getName]
    if {![info exists ::repeater_cache($name)]} {
        set cell [sta::find_liberty_cell $name]
        set ::repeater_cache($name) [expr {$cell eq "NULL" ? "" : [$cell is_buffer] ? "buffer" : [$cell is_inverter] ? "inverter" : ""}]
    }
    return $::repeater_cache($name)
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

# wire and repeater delay: the sum of net delays and buffer or inverter delays, from the output of a
# start pin, so without the launching cell's own delay, the worst over every path through combinational
# cells alone; -1 where no start reaches the pin, and back() keeps the pin before it on the worst path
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
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set kind [repeater_kind $master]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set upstream [reach $input]
                if {$upstream < 0} continue
                set delay 0.0
                if {$kind ne ""} {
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

# the path behind a pin: start, Manhattan length from pin to pin, repeaters
proc trace {object} {
    set length 0.0
    set repeaters {}
    set previous $object
    set current $::back($object)
    while {$current ne ""} {
        if {[is_port $previous] || [$previous isInputSignal]} {
            lassign [location $current] x0 y0
            lassign [location $previous] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        } elseif {[repeater_kind [[$previous getInst] getMaster]] ne ""} {
            lappend repeaters [[$previous getInst] getName]
        }
        set previous $current
        set current $::back($current)
    }
    list $previous $length $repeaters
}

# the pins of that path with the wire and repeater delay up to each, where it grows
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

# layers of a net's own macro and port pins, where it may reach them
proc pin_layers {net} {
    set layers {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} { lappend layers [$layer getName] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lsort -unique $layers
}

# layer and length of each wire and via of a routed net, a via by its upper layer
proc wire_shapes {routing} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $routing
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [$via getTopLayer] 0.0
            } else {
                lappend shapes [$shape getTechLayer] [expr {[$shape getLength] / double($::dbu)}]
            }
        }
    }
    return $shapes
}

proc fmt_list {items} { expr {[llength $items] ? [join $items ", "] : "none"} }

set rows {}
foreach name $buses {
    set bus_plan [dict get $plan $name]
    set bus_limit [expr {[dict get $bus_plan budget] ne "" ? min($limit, [dict get $bus_plan budget]) : $limit}]
    set allowed [lsort -unique [concat [dict get $bus_plan layers] $access_layers]]
    set segments {}
    set bits 0
    set station_lines {}
    set worst {0 0 "" "" {}}
    set skipped {}
    set bypass_worst 0.0
    set region_nets {}
    set region_repeaters {}

    foreach leg [dict get $queries $name] {
        array unset ::wire_delay
        array unset ::back
        array unset ::is_start
        set starts [query [dict get $leg from]]
        set ends [query [dict get $leg to]]
        set skips [expr {[dict exists $leg skip] ? [query [dict get $leg skip]] : {}}]
        if {![judge [expr {[llength $starts] && [llength $ends]}] \
            "$name: [llength $starts] start pins for [dict get $leg from], [llength $ends] end pins for [dict get $leg to]"]} {
            continue
        }
        foreach start $starts { set ::is_start($start) 1 }
        set start_groups {}
        set end_groups {}

        set reached 0
        foreach end $ends {
            set delay [reach $end]
            if {$delay < 0} continue
            lassign [trace $end] start length repeaters
            lappend segments [list $delay $length $start $end]
            if {$delay > [lindex $worst 0]} { set worst [list $delay $length $start $end [path_of $end]] }
            dict incr end_groups [station_of $end]
            incr reached
        }

        # every used start bit reaches the planned station directly
        set missed {}
        foreach start $starts {
            set net [$start getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[info exists ::wire_delay($start)]} {
                incr bits
                dict incr start_groups [station_of $start]
            } else {
                lappend missed $start
            }
        }
        judge [expr {$reached > 0}] "$name: no path from [dict get $leg from] to [dict get $leg to]"
        lappend station_lines "[fmt_list [dict keys $start_groups]] to [fmt_list [dict keys $end_groups]]"
        judge [expr {[llength $missed] == 0}] "$name: [llength $missed] start pins reach no [fmt_list [lsort -unique [lmap end $ends { station_of $end }]]] without passing another station, first [lmap pin [lrange $missed 0 2] { $pin getName }]"

        # nothing bypasses the station
        foreach skip $skips {
            set delay [reach $skip]
            if {$delay < 0} continue
            lassign [trace $skip] start length repeaters
            lappend segments [list $delay $length $start $skip]
            if {$delay > [lindex $worst 0]} { set worst [list $delay $length $start $skip [path_of $skip]] }
            dict incr skipped [station_of $skip]
            set bypass_worst [expr {max($bypass_worst, $delay)}]
        }

        foreach object [array names ::wire_delay] {
            if {$::wire_delay($object) < 0} continue
            if {[is_port $object] || [$object isInputSignal]} {
                dict set region_nets [$object getNet] 1
            } elseif {[repeater_kind [[$object getInst] getMaster]] ne ""} {
                dict set region_repeaters [[$object getInst] getName] 1
            }
        }
    }
    judge [expr {[dict size $skipped] == 0}] "$name: reaches [fmt_list [dict keys $skipped]] directly, bypassing [dict get $bus_plan station]"

    # routed layers of the bus's nets
    set layer_length {}
    set unrouted 0
    set high 0
    set strays {}
    foreach net [dict keys $region_nets] {
        set routing [$net getWire]
        if {$routing eq "NULL"} {
            incr unrouted
            continue
        }
        set net_allowed [concat $allowed [pin_layers $net]]
        foreach {layer length} [wire_shapes $routing] {
            set layer_name [$layer getName]
            dict set layer_length $layer_name [expr {[dict exists $layer_length $layer_name] ? [dict get $layer_length $layer_name] + $length : $length}]
            if {[$layer getRoutingLevel] > $top_level} { incr high }
            if {$layer_name ni $net_allowed} { dict set strays $layer_name 1 }
        }
    }
    if {$routed} {
        judge [expr {$unrouted == 0}] "$name: $unrouted of [dict size $region_nets] nets have no routed wire"
        judge [expr {$high == 0}] "$name: $high wires or vias above $top_signal_layer"
        judge [expr {[dict size $strays] == 0}] "$name: wires on [fmt_list [lsort [dict keys $strays]]], which the plan does not allow (allowed [fmt_list $allowed] and the pins' own layers)"
        set total [tcl::mathop::+ 0.0 {*}[dict values $layer_length]]
        set layer_text [join [lmap layer [lsort -dictionary [dict keys $layer_length]] {
            format "%s %.0f%%" $layer [expr {$total > 0 ? 100.0 * [dict get $layer_length $layer] / $total : 0}]
        }] ", "]
        append layer_text [format " of %.0f um" $total]
        set layer_short [join [lsort -dictionary [dict keys $layer_length]] " "]
    } else {
        set layer_text "not routed"
        set layer_short "-"
    }

    # worst segment against the limit
    set length_sum 0.0
    set length_max 0.0
    foreach segment $segments {
        set length_sum [expr {$length_sum + [lindex $segment 1]}]
        set length_max [expr {max($length_max, [lindex $segment 1])}]
    }
    set length_mean [expr {[llength $segments] ? $length_sum / [llength $segments] : 0}]
    lassign $worst worst_delay worst_length worst_start worst_end worst_path
    set over 0
    foreach segment $segments {
        if {[lindex $segment 0] > $bus_limit} { incr over }
    }
    judge [expr {$over == 0}] [format "%s: %d segments over %.0f ps, worst %.0f ps from %s to %s" $name $over $bus_limit $worst_delay \
        [expr {$worst_start eq "" ? "" : [$worst_start getName]}] [expr {$worst_end eq "" ? "" : [$worst_end getName]}]]

    set failed 0
    foreach failure $failures {
        if {[string first "$name: " $failure] == 0} { set failed 1 }
    }
    lappend rows [list $name [dict get $bus_plan width] $bits [format "%.0f/%.0f" $length_max $length_mean] [dict get $bus_plan route] \
        $layer_short [fmt_list [dict get $bus_plan layers]] [dict size $region_repeaters] [dict get $bus_plan repeaters] \
        [format "%.0f" $worst_delay] [format "%.1f%%" [expr {100.0 * $worst_delay / $period}]] [dict get $bus_plan delay] \
        [format "%.0f" $bus_limit] [expr {$failed ? "FAIL" : "pass"}]]

    say "$name"
    say "  plan: [dict get $bus_plan from], station [dict get $bus_plan station]"
    foreach line $station_lines { say "  stations: $line" }
    if {[dict size $skipped]} {
        say [format "  bypass: reaches %s directly on %d pins, worst %.0f ps" [fmt_list [dict keys $skipped]] \
            [tcl::mathop::+ {*}[dict values $skipped]] $bypass_worst]
    }
    say [format "  %d start bits (plan %s), %d segments, length max %.0f um, mean %.0f um (plan %s um)" $bits [dict get $bus_plan width] \
        [llength $segments] $length_max $length_mean [dict get $bus_plan route]]
    say "  layers: $layer_text (plan [dict get $bus_plan layer_text])"
    say "  repeaters: [dict size $region_repeaters] buffers and inverters on [dict size $region_nets] nets (plan [dict get $bus_plan repeaters])"
    if {$worst_start ne ""} {
        say [format "  worst: %.0f ps, %.1f%% of the period, %.0f um, from %s to %s (plan %s ps, %s)" $worst_delay \
            [expr {100.0 * $worst_delay / $period}] $worst_length [$worst_start getName] [$worst_end getName] [dict get $bus_plan delay] [dict get $bus_plan share]]
        foreach line $worst_path { say "    $line" }
    }
}

# summary
set header {bus width bits length_um plan_um layers plan_layers repeaters plan_rep worst_ps share plan_ps limit_ps result}
set widths {}
foreach column [lindex [concat [list $header] $rows] 0] { lappend widths 0 }
foreach row [concat [list $header] $rows] {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
say ""
foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    say [string trimright [join $cells "  "]]
}
say ""
finish
