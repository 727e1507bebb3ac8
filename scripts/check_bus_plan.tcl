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

# plan and queries
source scripts/busplan/plan.tcl
source scripts/busplan/nets.tcl
source scripts/busplan/bits.tcl
if {[catch {read_bus_plan $plan_file} plan]} {
    judge 0 $plan
    finish
}
set bus_plans [dict get $plan buses]
set match [dict get $plan match]
set bus_queries {}
if {[catch {source $query_file} message]} {
    judge 0 "can't read the queries in $query_file: $message"
    finish
}
foreach name [dict keys $bus_plans] {
    judge [dict exists $bus_queries $name] "bus '$name' of the plan has no query in $query_file"
}
foreach name [dict keys $bus_queries] {
    judge [dict exists $bus_plans $name] "query '$name' names no bus of the plan"
}
set buses [expr {$only ne "" ? [lmap name [split $only ,] { string trim $name }] : [dict keys $bus_plans]}]
foreach name $buses {
    if {![judge [expr {[dict exists $bus_plans $name] && [dict exists $bus_queries $name]}] "bus '$name' is not both planned and queried"]} { finish }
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
set transition_bound [setting BUS_PLAN_TRANSITION_PS [expr {0.10 * $period}]]
# the other own nets are held to the max_transition of the slow corner's cell libraries, which the repair
# keeps on every net with no margin; the SDC sets no limit of its own
set other_bound [setting BUS_PLAN_OTHER_TRANSITION_PS 320]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set access_layers [dict get $match access_layers]
set access_distance [dict get $match access_distance]

say "bus plan check of $def"
say [format "parasitics %s, worst setup slack %s ps, limit %.0f ps (%.0f%% of the %.0f ps period of %s)" $parasitics [lindex $worst_slack end] $limit [expr {100.0 * $limit / $period}] $period [get_name $clock]]
say "wire and repeater delay: the largest sum of net delays and buffer or inverter delays on any path from a"
say "launching pin's output to a capturing pin, at the slow corner with the constraints' derates"
say "repeaters: the planned cells between own nets against the planned count; and the stage's rule on every bit of a bus,"
say "a driver and the loads that it reaches through buffers and inverters, where other buffers or inverter pairs on the way"
say "to its farthest load stand in for planned cells at most the plan's repair figure of times; and on the way to that load"
say "at least as many planned cells, other buffers and inverters, each one a stage, as the stage's spacing asks"
if {$routed} {
    say [format "layers: wires off the planned layers must lie on %s within %.1f um of a pin of their net" [join $access_layers " "] $access_distance]
    say [format "far-end transition: at most %.0f ps at every load of a piece that the planned repeater drives, at the slow corner" $transition_bound]
    say [format "and at most %.0f ps at every load of the other own nets" $other_bound]
} else {
    say "layers and far-end transition: not checked, the design has no routed wires"
}
say ""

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

# pin boxes of a net in dbu, x0 y0 x1 y1 each
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# greatest distance, along x plus y, of a wire's centre line from the nearest of the boxes, in um
proc wire_distance {wire boxes} {
    lassign $wire x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    if {$x1 - $x0 >= $y1 - $y0} {
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
    } else {
        set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
    }
    set best ""
    foreach box $boxes {
        lassign $box left bottom right top
        set far 0
        foreach {x y} $ends {
            set far [expr {max($far, max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top))}]
        }
        if {$best eq "" || $far < $best} { set best $far }
    }
    expr {$best eq "" ? 1e9 : $best / double($::dbu)}
}

# wires of a routed net as layer, length in um and box in dbu; vias as layer "via" with their top layer's level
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
                lappend shapes [list via [[$via getTopLayer] getRoutingLevel] {}]
            } else {
                lappend shapes [list [$shape getTechLayer] [expr {[$shape getLength] / double($::dbu)}] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            }
        }
    }
    return $shapes
}

proc fmt_list {items} { expr {[llength $items] ? [join $items ", "] : "none"} }

proc pin_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# worst transition at the loads of a net, in ps
proc far_transition {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}
set layer_transitions {}

# count, worst, how many over the bound, and the worst entry's bus, net and wire of a layer's entries
proc layer_worst {entries bound} {
    if {![llength $entries]} { return {0 - 0 - - -} }
    set over 0
    foreach entry $entries {
        if {[lindex $entry 0] > $bound} { incr over }
    }
    lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] slew net_name cell wire bus
    list [llength $entries] [format "%.0f" $slew] $over $bus $net_name [format "%.0f" $wire]
}

proc add {dictionary key value} {
    upvar $dictionary target
    dict set target $key [expr {[dict exists $target $key] ? [dict get $target $key] + $value : $value}]
}

# a net that two buses share is routed, and judged, by the later bus of the plan's table
set net_owner {}
foreach name [dict keys $bus_plans] {
    if {![dict exists $bus_queries $name]} continue
    foreach net [bus_nets $name] { dict set net_owner $net $name }
}

set rows {}
foreach name $buses {
    set bus_plan [dict get $bus_plans $name]
    set bus_limit [expr {[dict get $bus_plan budget] ne "" ? min($limit, [dict get $bus_plan budget]) : $limit}]
    set planned_layers [dict get $bus_plan layers]
    set segments {}
    set bits 0
    set station_lines {}
    set worst {0 0 "" "" {}}
    set skipped {}
    set bypass_worst 0.0

    foreach leg [dict get $bus_queries $name] {
        array unset ::wire_delay
        array unset ::back
        array unset ::is_start
        set starts [bus_query [dict get $leg from]]
        set ends [bus_query [dict get $leg to]]
        set skips [expr {[dict exists $leg skip] ? [bus_query [dict get $leg skip]] : {}}]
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
    }
    judge [expr {[dict size $skipped] == 0}] "$name: reaches [fmt_list [dict keys $skipped]] directly, bypassing [dict get $bus_plan station]"
    set nets [bus_nets $name]
    set own_nets [bus_bit_nets $name]

    # routed layers of the bus's nets against the plan and the match rule
    set layer_length {}
    set unrouted 0
    set high 0
    set off_length 0.0
    set stray_length 0.0
    set strays 0
    set stray_layers {}
    set stray_worst ""
    set off_worst 0.0
    set shared 0
    set own_wire {}
    foreach net $own_nets { dict set own_wire $net {} }
    foreach net $nets {
        set routing [$net getWire]
        if {$routing eq "NULL"} {
            incr unrouted
            continue
        }
        set net_layers $planned_layers
        set owner [dict get $net_owner $net]
        if {$owner ne $name} {
            set net_layers [dict get $bus_plans $owner layers]
            incr shared
        }
        set boxes ""
        foreach shape [wire_shapes $routing] {
            lassign $shape layer length wire
            if {$layer eq "via"} {
                if {$length > $top_level} { incr high }
                continue
            }
            set layer_name [$layer getName]
            add layer_length $layer_name $length
            if {[dict exists $own_wire $net]} {
                set net_wire [dict get $own_wire $net]
                add net_wire $layer_name $length
                dict set own_wire $net $net_wire
            }
            if {[$layer getRoutingLevel] > $top_level} { incr high }
            if {$layer_name in $net_layers} continue
            if {$boxes eq ""} { set boxes [pin_boxes $net] }
            set distance [wire_distance $wire $boxes]
            set off_length [expr {$off_length + $length}]
            set off_worst [expr {max($off_worst, $distance)}]
            if {$layer_name in $access_layers && $distance <= $access_distance + 1e-6} continue
            incr strays
            set stray_length [expr {$stray_length + $length}]
            dict set stray_layers $layer_name 1
            if {$stray_worst eq "" || $distance > [lindex $stray_worst 0]} {
                set stray_worst [list $distance $layer_name [$net getName]]
            }
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $layer_length]]
    set planned_share [expr {$total > 0 ? 100.0 * ($total - $off_length) / $total : 0}]
    if {$routed} {
        judge [expr {$unrouted == 0}] "$name: $unrouted of [llength $nets] nets have no routed wire"
        judge [expr {$high == 0}] "$name: $high wires or vias above $top_signal_layer"
        judge [expr {$strays == 0}] [format "%s: %d wires (%.0f um) on %s lie off the planned layers %s and off the match rule, worst %.1f um from a pin of net %s on %s" \
            $name $strays $stray_length [fmt_list [lsort -dictionary [dict keys $stray_layers]]] [join $planned_layers " "] \
            [expr {$stray_worst eq "" ? 0 : [lindex $stray_worst 0]}] [lindex $stray_worst 2] [lindex $stray_worst 1]]
        set layer_text [join [lmap layer [lsort -dictionary [dict keys $layer_length]] {
            format "%s %.0f%%" $layer [expr {$total > 0 ? 100.0 * [dict get $layer_length $layer] / $total : 0}]
        }] ", "]
        append layer_text [format " of %.0f um" $total]
        set layer_short [format "%.1f%%" $planned_share]
        set off_short [format "%.0f" $off_length]
        set stray_short [format "%.0f" $stray_length]
        set distance_short [format "%.1f" $off_worst]
    } else {
        set layer_text "not checked, no routed wires"
        set layer_short -
        set off_short -
        set stray_short -
        set distance_short -
    }

    # repeaters: the planned cell between two own nets, and other buffers and inverters there
    set own {}
    foreach net $own_nets { dict set own $net 1 }
    set repeater_cell [dict get $bus_plan repeater_cell]
    set repeaters 0
    set others {}
    foreach net $own_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [bus_cell_kind $inst]
            if {$kind ni {buffer inverter}} continue
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            if {$output eq "" || ![dict exists $own $output]} continue
            set master [[$inst getMaster] getName]
            if {$master eq $repeater_cell} {
                incr repeaters
            } else {
                add others $master 1
            }
        }
    }
    # long bits: what the stage's rule asks on the layout, and what the planned repeaters and other buffers,
    # an inverter pair counted once, give on the way to the farthest load. The stage chains every own net
    # from its own driver, so a lone inverter starts a chain of its own: against the spacing every buffer
    # and inverter is a stage, and only the repair figure counts inverters in pairs.
    set spacing [expr {round([dict get $bus_plan repeater_spacing] * $dbu)}]
    set long_bits 0
    set needed 0
    set repeated 0
    set by_plan 0
    set split 0
    set bare 0
    set bare_worst ""
    set short_within 0
    foreach bit [bus_bits $name] {
        lassign $bit driver loads
        lassign [bus_rule [pin_centre $driver] [lmap load $loads { pin_centre [lindex $load 0] }] $spacing \
            [dict get $bus_plan repeater_weight] [dict get $bus_plan repeater_order]] count far longest
        if {!$count} continue
        incr long_bits
        incr needed $count
        set planned_cells 0
        set buffers 0
        set inverters 0
        foreach inst [lindex $loads $far 1] {
            if {[[$inst getMaster] getName] eq $repeater_cell} {
                incr planned_cells
            } elseif {[bus_cell_kind $inst] eq "buffer"} {
                incr buffers
            } else {
                incr inverters
            }
        }
        set given [expr {min($count, $planned_cells + $buffers + $inverters / 2)}]
        incr repeated $given
        incr by_plan [expr {min($given, $planned_cells)}]
        set stages [expr {$planned_cells + $buffers + $inverters}]
        # one stage short is allowed where every net of the bit on its way to the farthest load ends within
        # the far-end bound, which is what the spacing is for
        set allowed 0
        if {$stages == $count - 1} {
            set end 0.0
            set bit_nets [list [$driver getNet]]
            foreach inst [lindex $loads $far 1] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { lappend bit_nets [$iterm getNet] }
                }
            }
            foreach net $bit_nets { set end [expr {max($end, [far_transition $net])}] }
            set allowed [expr {$end <= $transition_bound}]
        }
        if {$stages < $count && $allowed} {
            incr short_within
        } elseif {$stages < $count} {
            incr bare
            if {$bare_worst eq "" || $longest > [lindex $bare_worst 0]} { set bare_worst [list $longest [[$driver getNet] getName] $count $stages] }
        } elseif {$given < $count} {
            incr split
        }
    }
    set low [dict get $bus_plan repeater_min]
    set high_count [dict get $bus_plan repeater_max]
    set tolerance [format %g [dict get $bus_plan repeater_tolerance]][expr {[dict get $bus_plan repeater_tolerance_unit] eq "percent" ? "%" : ""}]
    set repair [dict get $bus_plan repeater_repair]
    judge [expr {$repeaters >= $low && $repeaters <= $high_count}] \
        "$name: $repeaters planned $repeater_cell between its own nets, plan [dict get $bus_plan repeater_count] ($tolerance, $low to $high_count)"
    judge [expr {$repeated - $by_plan <= $repair}] \
        "$name: its long bits take [expr {$repeated - $by_plan}] repeaters from other buffers or inverter pairs, where the plan allows $repair"
    if {$bare} {
        lassign $bare_worst longest net_name asked stages
        judge 0 [format "%s: %d long bits take fewer repeaters than the stage's spacing asks, longest %.0f um on %s (%d asked, %d planned cells, buffers and inverters)" \
            $name $bare [expr {$longest / double($dbu)}] $net_name $asked $stages]
    }

    # far-end transition of the repeater pieces, the own nets that the planned cell drives, and of the other
    # own nets beside them, each by the layer that carries most of its wire
    set transitions {}
    set pieces 0
    set over_bound 0
    set transition_worst ""
    set other_nets 0
    set other_over 0
    set other_worst ""
    if {$routed} {
        dict for {net net_wire} $own_wire {
            if {![dict size $net_wire]} continue
            set layer [lindex [lsort -stride 2 -index 1 -real -decreasing $net_wire] 0]
            set slew [far_transition $net]
            set driver [driver_of $net]
            set cell [expr {$driver eq "" || [is_port $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
            set wire [tcl::mathop::+ 0.0 {*}[dict values $net_wire]]
            set entry [list $slew [$net getName] $cell $wire $name]
            set kind [expr {$cell eq $repeater_cell ? "pieces" : "others"}]
            if {![dict exists $layer_transitions $kind $layer $net]} { dict set layer_transitions $kind $layer $net $entry }
            if {$kind ne "pieces"} {
                incr other_nets
                if {$other_worst eq "" || $slew > [lindex $other_worst 0]} { set other_worst [concat $entry [list $layer]] }
                if {$slew > $other_bound} { incr other_over }
                continue
            }
            incr pieces
            if {![dict exists $transitions $layer] || $slew > [lindex [dict get $transitions $layer] 0]} { dict set transitions $layer $entry }
            if {$slew > $transition_bound} {
                incr over_bound
                if {$transition_worst eq "" || $slew > [lindex $transition_worst 0]} { set transition_worst [concat $entry [list $layer]] }
            }
        }
        if {$over_bound} {
            lassign $transition_worst slew net_name cell wire bus layer
            judge 0 [format "%s: %d of %d repeater pieces end with more than %.0f ps of transition, worst %.0f ps on %s (%s, %.0f um of wire)" \
                $name $over_bound $pieces $transition_bound $slew $layer $net_name $wire]
        }
        if {$other_over} {
            lassign $other_worst slew net_name cell wire bus layer
            judge 0 [format "%s: %d of %d other own nets end with more than %.0f ps of transition, worst %.0f ps on %s (%s driven by %s, %.0f um of wire)" \
                $name $other_over $other_nets $other_bound $slew $layer $net_name $cell $wire]
        }
    }
    set other_count [tcl::mathop::+ 0 {*}[dict values $others]]
    set other_text [join [lmap {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $others] 0 11] { format "%d %s" $count $master }] ", "]
    if {[dict size $others] > 6} { append other_text ", [expr {[dict size $others] - 6}] more masters" }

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
        [join $planned_layers " "] $layer_short $off_short $stray_short $distance_short $long_bits $repeaters [dict get $bus_plan repeater_count] $other_count \
        [format "%.0f" $worst_delay] [format "%.1f%%" [expr {100.0 * $worst_delay / $period}]] [dict get $bus_plan delay] \
        [format "%.0f" $bus_limit] [expr {$pieces ? [format "%.0f" [tcl::mathfunc::max {*}[lmap entry [dict values $transitions] { lindex $entry 0 }]]] : "-"}] \
        [expr {$failed ? "FAIL" : "pass"}]]

    say "$name"
    say "  plan: [dict get $bus_plan from], station [dict get $bus_plan station]"
    foreach line $station_lines { say "  stations: $line" }
    if {[dict size $skipped]} {
        say [format "  bypass: reaches %s directly on %d pins, worst %.0f ps" [fmt_list [dict keys $skipped]] \
            [tcl::mathop::+ {*}[dict values $skipped]] $bypass_worst]
    }
    say [format "  %d start bits (plan %s), %d segments, length max %.0f um, mean %.0f um (plan %s um)" $bits [dict get $bus_plan width] \
        [llength $segments] $length_max $length_mean [dict get $bus_plan route]]
    say "  nets: [llength $nets] on its paths, [llength $own_nets] own"
    say "  layers: $layer_text (plan [fmt_list $planned_layers]; $shared nets shared with a later bus are judged by its plan)"
    if {$routed} {
        say [format "  off the planned layers: %.0f um, %.1f%% on them, farthest %.1f um from a pin; outside the match rule %d wires, %.0f um" \
            $off_length $planned_share $off_worst $strays $stray_length]
    }
    say [format "  repeaters: %d %s between own nets (plan %d within %s, so %d to %d, one every %g um east-west and %g um north-south)" \
        $repeaters $repeater_cell [dict get $bus_plan repeater_count] $tolerance $low $high_count \
        [dict get $bus_plan repeater_spacing_ew] [dict get $bus_plan repeater_spacing]]
    say [format "  long bits: %d ask %d by the stage's rule and take %d, %d of them %s and %d other buffers or inverter pairs (at most %d others)" \
        $long_bits $needed $repeated $by_plan $repeater_cell [expr {$repeated - $by_plan}] $repair]
    if {$bare} { say [format "  long bits short of repeaters: %d, longest %.0f um on %s" $bare [expr {[lindex $bare_worst 0] / double($dbu)}] [lindex $bare_worst 1]] }
    if {$short_within} { say [format "  long bits one stage short with every net ending within %.0f ps: %d" $transition_bound $short_within] }
    if {$split} { say "  long bits that need a lone inverter counted as a stage: $split" }
    if {$routed} {
        say "  far-end transition of $pieces repeater pieces by layer: [fmt_list [lmap layer [lsort -dictionary [dict keys $transitions]] { format "%s %.0f ps (%s)" $layer [lindex [dict get $transitions $layer] 0] [lindex [dict get $transitions $layer] 1] }]], $over_bound over [format %.0f $transition_bound] ps"
        if {$other_nets} {
            say [format "  far-end transition of %d other own nets: worst %.0f ps (%s, %s), %d over %.0f ps" $other_nets [lindex $other_worst 0] \
                [lindex $other_worst 1] [lindex $other_worst 2] $other_over $other_bound]
        }
    }
    say "  other buffers and inverters on own nets: $other_count[expr {$other_count ? " ($other_text)" : ""}]"
    if {$worst_start ne ""} {
        say [format "  worst: %.0f ps, %.1f%% of the period, %.0f um, from %s to %s (plan %s ps, %s)" $worst_delay \
            [expr {100.0 * $worst_delay / $period}] $worst_length [$worst_start getName] [$worst_end getName] [dict get $bus_plan delay] [dict get $bus_plan share]]
        foreach line $worst_path { say "    $line" }
    }
}

# stations in their boxes
say ""
set station_rows {}
dict for {station_name station} [dict get $plan stations] {
    lassign [lmap value [dict get $station box] { expr {round($value * $dbu)} }] left bottom right top
    set registers [station_registers $station]
    set outside 0
    set farthest 0.0
    set first ""
    foreach inst $registers {
        set box [$inst getBBox]
        set distance [expr {max(0, $left - [$box xMin], [$box xMax] - $right) + max(0, $bottom - [$box yMin], [$box yMax] - $top)}]
        if {![$inst isPlaced]} { set distance 1e9 }
        if {$distance <= 0} continue
        incr outside
        if {$distance / double($dbu) > $farthest} {
            set farthest [expr {$distance / double($dbu)}]
            set first [$inst getName]
        }
    }
    judge [expr {[llength $registers] > 0}] "station $station_name: no register matches [join [dict get $station registers] {, }]"
    judge [expr {$outside == 0}] [format "station %s: %d of %d registers outside its box (%s), worst %.1f um, %s" $station_name $outside \
        [llength $registers] [dict get $station box] $farthest $first]
    lappend station_rows [list $station_name [llength $registers] [dict get $station box] $outside [format "%.1f" $farthest] \
        [expr {[llength $registers] && !$outside ? "pass" : "FAIL"}]]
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

# summary
table {station registers box_um outside worst_um result} $station_rows
say ""
table {bus width bits length_um plan_um plan_layers on_plan off_um stray_um pin_um long_bits repeaters plan_rep other_bufinv worst_ps share plan_ps limit_ps transition_ps result} $rows
say ""
if {$routed} {
    set layer_rows {}
    set layers {}
    foreach kind {pieces others} {
        if {[dict exists $layer_transitions $kind]} { lappend layers {*}[dict keys [dict get $layer_transitions $kind]] }
    }
    foreach layer [lsort -dictionary -unique $layers] {
        set row [list $layer]
        foreach kind {pieces others} {
            set entries [expr {[dict exists $layer_transitions $kind $layer] ? [dict values [dict get $layer_transitions $kind $layer]] : {}}]
            lassign [layer_worst $entries [expr {$kind eq "pieces" ? $transition_bound : $other_bound}]] count worst over bus net_name wire
            lappend row $count $worst $over
            if {$kind eq "pieces"} { lappend row $net_name $wire }
        }
        lappend layer_rows $row
    }
    say [format "far-end transition by layer at the slow corner: pieces that the planned repeater drives against %.0f ps, and the other own nets against %.0f ps" \
        $transition_bound $other_bound]
    table {layer pieces worst_ps over net wire_um other_nets other_worst_ps other_over} $layer_rows
    say ""
}
finish
