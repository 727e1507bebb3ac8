source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set design [setting BUS_REPEATER_DESIGN build/flow/3_macros.odb]
set plan_file [setting BUS_PLAN_DOC doc/bus_plan.rst]
set query_file [setting BUS_PLAN_QUERIES scripts/busplan/buses.tcl]
set only [setting BUS_PLAN_ONLY {}]
set report [setting BUS_REPEATER_REPORT build/busplan/repeater_estimate.txt]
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
    say [format "bus_repeater_estimate: %d failed on %s in %.0f s" [llength $::failures] $::design [expr {([clock milliseconds] - $::started) / 1000.0}]]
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
source flow/stations.tcl
if {[catch {read_bus_plan $plan_file} plan]} { give_up $plan }
if {[catch {read_plan_areas $plan_file} areas]} { give_up $areas }
set bus_plans [dict get $plan buses]
set bus_queries {}
if {[catch {source $query_file} message]} { give_up "can't read the queries in $query_file: $message" }
set buses [expr {$only ne "" ? [lmap name [split $only ,] { string trim $name }] : [dict keys $bus_plans]}]
foreach name $buses {
    if {![dict exists $bus_plans $name] || ![dict exists $bus_queries $name]} { give_up "bus '$name' is not both planned and queried" }
}
if {![file readable $design]} { give_up "can't read the design '$design'" }

# design, with the slow libraries for the buffer and inverter cells
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set macros 0
set placed_macros 0
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst isPlaced]} { incr placed_macros }
    } elseif {[$inst isPlaced]} {
        incr placed_cells
    }
}
if {$macros == 0 || $placed_macros < $macros} { give_up "$placed_macros of $macros macros are placed in $design, so it is no floorplan" }

# station registers by instance, with their boxes in dbu
set station_box {}
dict for {station_name station} [dict get $plan stations] {
    set box [lmap value [dict get $station box] { expr {round($value * $dbu)} }]
    foreach inst [station_registers $station] {
        dict set station_box [$inst getName] $box
    }
}
dict for {area_name area} $areas {
    dict set areas $area_name box [lmap value [dict get $area box] { expr {round($value * $dbu)} }]
}

proc centre {box} {
    list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

# where the plan puts a cell that the floorplan leaves unplaced: a station register under the pin it
# serves, a cell of a unit at the centre of the unit's area, and logic between the cells it joins
proc source_of {inst} {
    if {[info exists ::source_cache($inst)]} { return $::source_cache($inst) }
    set name [$inst getName]
    set kind logic
    if {[$inst isPlaced]} {
        set kind placed
    } elseif {[dict exists $::station_box $name]} {
        set kind station
    } else {
        dict for {area_name area} $::areas {
            foreach pattern [dict get $area cells] {
                if {[string match $pattern $name]} {
                    set kind [list area $area_name]
                    break
                }
            }
            if {$kind ne "logic"} break
        }
    }
    set ::source_cache($inst) $kind
}

proc position {inst} {
    if {[info exists ::position_cache($inst)]} { return $::position_cache($inst) }
    set kind [source_of $inst]
    switch -- [lindex $kind 0] {
        placed {
            set box [$inst getBBox]
            set point [centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        station {
            lassign [dict get $::station_box [$inst getName]] x0 y0 x1 y1
            set x [station_pin_x $inst]
            set x [expr {$x eq "" ? ($x0 + $x1) / 2 : min(max($x, $x0), $x1)}]
            set point [list $x [expr {($y0 + $y1) / 2}]]
        }
        area {
            set point [centre [dict get $::areas [lindex $kind 1] box]]
        }
        default {
            set point [logic_position $inst]
        }
    }
    set ::position_cache($inst) $point
}

proc mean_point {points} {
    if {![llength $points]} { return "" }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# wide nets (clocks, resets, enables) pull a placed cell little, so the walks leave them out, unless a
# cell reaches nothing else
set walk_pins 16
proc walked {net limit} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] <= $limit}
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# mean position of the positioned cells and ports that reach a cell's inputs, or that its outputs
# reach, through other unplaced logic; a walk that comes back to a cell already on it stops there
proc side_point {inst forward limit} {
    set key "$inst $forward $limit"
    if {[info exists ::side_cache($key)]} { return $::side_cache($key) }
    if {[info exists ::walking($key)]} { return "" }
    set ::walking($key) 1
    set points {}
    foreach iterm [$inst getITerms] {
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {![walked $net $limit]} continue
        foreach bterm [$net getBTerms] {
            if {$forward ? [$bterm getIoType] eq "OUTPUT" : [$bterm getIoType] eq "INPUT"} { lappend points [port_point $bterm] }
        }
        foreach other [$net getITerms] {
            if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set next [$other getInst]
            if {$next eq $inst} continue
            if {[source_of $next] ne "logic"} {
                lappend points [position $next]
            } else {
                set point [side_point $next $forward $limit]
                if {$point ne ""} { lappend points $point }
            }
        }
    }
    unset ::walking($key)
    set ::side_cache($key) [mean_point $points]
}

proc logic_position {inst} {
    foreach limit [list $::walk_pins 1000000] {
        set before [side_point $inst 0 $limit]
        set after [side_point $inst 1 $limit]
        if {$before ne "" || $after ne ""} break
    }
    if {$before eq "" && $after eq ""} {
        lappend ::unplaceable [$inst getName]
        set die [[ord::get_db_block] getDieArea]
        return [centre [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    }
    if {$before eq ""} { return $after }
    if {$after eq ""} { return $before }
    mean_point [list $before $after]
}
set unplaceable {}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst isPlaced]} {
        set box [$iterm getBBox]
        return [centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    position $inst
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a point on the route from a to b, north-south first, as the repeater stage takes it
proc along {a b fraction} {
    lassign $a ax ay
    lassign $b bx by
    set vertical [expr {abs($by - $ay)}]
    set total [expr {$vertical + abs($bx - $ax)}]
    set walked [expr {$fraction * $total}]
    if {$walked <= $vertical} {
        return [list $ax [expr {round($ay + ($by > $ay ? 1 : -1) * $walked)}]]
    }
    return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * ($walked - $vertical))}] $by]
}

proc kind_name {iterm} {
    set kind [source_of [$iterm getInst]]
    expr {[lindex $kind 0] eq "area" ? "area [lindex $kind 1]" : [lindex $kind 0]}
}

say "repeater estimate of $design"
say [format "%d of %d macros placed, %d other cells placed, the rest at the plan's positions" $placed_macros $macros $placed_cells]
say "the repeater stage's rule on every own net of each bus: a chain every spacing or less towards the farthest load,"
say "north-south first, each load on the nearest point of the chain, and no repeater past the last point that serves one"
say ""

set rows {}
foreach name $buses {
    set bus_plan [dict get $bus_plans $name]
    set spacing [expr {round([dict get $bus_plan repeater_spacing] * $dbu)}]
    set estimate 0
    set long_nets 0
    set nets 0
    set lengths {}
    set ends {}
    set longest_nets {}
    bus_forget
    foreach net [bus_bit_nets $name] {
        if {[llength [$net getBTerms]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        incr nets
        set origin [pin_point $driver]
        set far ""
        set far_load ""
        set longest 0
        foreach load $loads {
            set point [pin_point $load]
            set length [distance $origin $point]
            if {$far eq "" || $length > $longest} {
                set longest $length
                set far $point
                set far_load $load
            }
        }
        dict incr lengths [expr {min(int($longest / $dbu / 25) * 25, 250)}]
        dict incr ends "[kind_name $driver] to [kind_name $far_load]"
        lappend longest_nets [list $longest [$net getName] [$driver getName] [$far_load getName]]
        set stages [expr {int(ceil(double($longest) / $spacing)) - 1}]
        if {$stages < 1} continue
        set points [list $origin]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            lappend points [along $origin $far [expr {double($stage) / ($stages + 1)}]]
        }
        set last 0
        foreach load $loads {
            set where [pin_point $load]
            set best 0
            for {set point 1} {$point < [llength $points]} {incr point} {
                if {[distance $where [lindex $points $point]] < [distance $where [lindex $points $best]]} { set best $point }
            }
            set last [expr {max($last, $best)}]
        }
        incr estimate $last
        if {$last} { incr long_nets }
    }
    if {$nets == 0} { lappend failures "$name: no own net to estimate, so the bus is missing from $design" }

    set planned [dict get $bus_plan repeater_count]
    set tolerance [format %g [dict get $bus_plan repeater_tolerance]][expr {[dict get $bus_plan repeater_tolerance_unit] eq "percent" ? "%" : ""}]
    set longest_nets [lsort -integer -decreasing -index 0 $longest_nets]
    set longest_um [expr {[llength $longest_nets] ? [lindex $longest_nets 0 0] / double($dbu) : 0}]
    lappend rows [list $name $nets [format "%.0f" $longest_um] $long_nets $estimate $planned $tolerance \
        [expr {$estimate == $planned ? "same" : "differs"}]]

    say "$name"
    say [format "  %d own nets, %d of them longer than %g um, %d %s" $nets $long_nets [dict get $bus_plan repeater_spacing] \
        $estimate [dict get $bus_plan repeater_cell]]
    say "  own nets by longest driver-to-load distance, in 25 um steps: [lsort -integer -stride 2 $lengths]"
    say "  driver to farthest load, by position: [join [lmap {pair count} [lsort -stride 2 -index 1 -integer -decreasing $ends] { format "%d %s" $count $pair }] ", "]"
    foreach entry [lrange $longest_nets 0 2] {
        lassign $entry length net_name from to
        say [format "  %.0f um on %s, from %s to %s" [expr {$length / double($dbu)}] $net_name $from $to]
    }
}

say ""
say [format "%d unplaced logic cells reach no positioned cell and stand at the die's centre%s" \
    [llength $unplaceable] [expr {[llength $unplaceable] ? ", first [lrange $unplaceable 0 4]" : ""}]]
say ""
set header {bus own_nets longest_um long_nets estimate plan tolerance table}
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
foreach row $rows {
    lassign $row name nets longest long_nets estimate planned
    if {$estimate != $planned} { lappend failures "$name: the Buses table plans $planned repeaters, the estimate gives $estimate" }
}
finish
