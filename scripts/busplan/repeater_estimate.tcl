source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set design [setting BUS_REPEATER_DESIGN build/flow/3_macros.odb]
set plan_file [setting BUS_PLAN_DOC doc/bus_plan.rst]
set areas_file [setting BUS_PLAN_AREAS $plan_file]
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
source scripts/busplan/bits.tcl
source flow/stations.tcl
if {[catch {read_bus_plan $plan_file} plan]} { give_up $plan }
if {[catch {read_plan_areas $areas_file} areas]} { give_up $areas }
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

# station registers by instance, with their boxes in dbu; where the floorplan leaves them unplaced, they
# are placed as global placement places them first, in the order of their pins (flow/stations.tcl)
proc stop {message} { give_up "station placement: $message" }
set station_box {}
set stations_placed 0
dict for {station_name station} [dict get $plan stations] {
    set box [lmap value [dict get $station box] { expr {round($value * $dbu)} }]
    set unplaced {}
    foreach inst [station_registers $station] {
        dict set station_box [$inst getName] $box
        if {![$inst isPlaced]} { lappend unplaced $inst }
    }
    if {[llength $unplaced] && [llength [$block getRows]]} {
        with_output_to_variable placing { place_station $station_name $unplaced [dict get $station box] $station_density }
        incr stations_placed [llength $unplaced]
    }
}
dict for {area_name area} $areas {
    dict set areas $area_name box [lmap value [dict get $area box] { expr {round($value * $dbu)} }]
}

# fences of the write selects over each pair, drawn as global placement draws them (flow/selects.tcl)
source flow/selects.tcl
set macro_count [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {![llength [$block getRegions]] && $macro_count == 16} {
    with_output_to_variable fencing { fence_pairs }
}
set fence_box {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {![llength $boxes]} continue
    set box [lindex $boxes 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { dict set fence_box [$inst getName] [list [$region getName] $corners] }
    }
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
    if {[dict exists $::station_box $name]} {
        set kind station
    } elseif {[$inst isPlaced]} {
        set kind placed
    } elseif {[dict exists $::fence_box $name]} {
        set kind [list fence [lindex [dict get $::fence_box $name] 0]]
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
            if {[$inst isPlaced]} {
                set box [$inst getBBox]
                set ::position_cache($inst) [centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                return $::position_cache($inst)
            }
            lassign [dict get $::station_box [$inst getName]] x0 y0 x1 y1
            set x [station_pin_x $inst]
            set x [expr {$x eq "" ? ($x0 + $x1) / 2 : min(max($x, $x0), $x1)}]
            set point [list $x [expr {($y0 + $y1) / 2}]]
        }
        area {
            set point [centre [dict get $::areas [lindex $kind 1] box]]
        }
        fence {
            set point [centre [lindex [dict get $::fence_box [$inst getName]] 1]]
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

proc kind_name {iterm} {
    set kind [source_of [$iterm getInst]]
    expr {[lindex $kind 0] in {area fence} ? $kind : [lindex $kind 0]}
}

say "repeater estimate of $design"
say [format "%d of %d macros placed, %d other cells placed, the rest at the plan's positions" $placed_macros $macros $placed_cells]
if {$stations_placed} { say "$stations_placed station registers placed in their boxes as global placement places them" }
if {$areas_file ne $plan_file} { say "areas of $areas_file" }
say "the repeater stage's rule on every bit of each bus, a driver with the loads that it reaches through buffers and"
say "inverters: a chain every spacing or less towards the farthest load, north-south first and east-west runs weighted by"
say "the ratio of the spacings, each load on the nearest point of the chain, and no repeater past the last point that"
say "serves one; a macro driver whose loads lie beyond its pair starts its chain at the mouth of the pair's channel"
say ""

# the mouths of the pairs' channels, where a macro read pin's chain starts when its loads lie beyond the pair
set pairs [expr {$macro_count == 16 ? [bus_pairs [expr {2 * $macro_halo + $mouth_depth}]] : {}}]
set reach [expr {round($mouth_reach * $dbu)}]
if {$repeater_keepout_height > 0 && $macro_count == 16} {
    set ::bus_keepout [list [bus_crossing_box 0 $repeater_keepout_height]]
}
if {$repeater_fence_lift > 0} {
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$box ne ""} { lappend ::bus_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}

set rows {}
foreach name $buses {
    set bus_plan [dict get $bus_plans $name]
    set spacing [expr {round([dict get $bus_plan repeater_spacing] * $dbu)}]
    set estimate 0
    set long_bits 0
    set bits 0
    set lengths {}
    set ends {}
    set longest_bits {}
    bus_forget
    foreach bit [bus_bits $name] {
        lassign $bit driver loads
        incr bits
        set points [lmap load $loads { pin_point [lindex $load 0] }]
        set origin [pin_point $driver]
        set mouths 0
        if {[llength $mouth_write_pins] && [dict size $pairs]} {
            set by_pair {}
            foreach load $loads point $points {
                set name [[[lindex $load 0] getInst] getName]
                if {[dict exists $pairs $name]} { dict lappend by_pair [lindex [dict get $pairs $name] 0] $point }
            }
            dict for {pair pin_points} $by_pair {
                set entry [lindex [dict values [dict filter $pairs script {macro entry} { expr {[lindex $entry 0] eq $pair} }]] 0]
                lassign $entry pair x0 x1 y
                if {[lindex [split $pair _] 0] ni $mouth_write_pins} continue
                if {[lindex $origin 0] >= $x0 - $reach && [lindex $origin 0] <= $x1 + $reach} continue
                set x [expr {round([tcl::mathop::+ {*}[lmap point $pin_points { lindex $point 0 }]] / double([llength $pin_points]))}]
                set points [lmap point $points { expr {$point in $pin_points ? [list $x $y] : $point} }]
                incr mouths
            }
        }
        set macro [[$driver getInst] getName]
        set always [expr {[dict exists $pairs $macro] && [lindex [split [lindex [dict get $pairs $macro] 0] _] 0] in $mouth_always}]
        set mouth [bus_mouth $pairs $macro $origin $points $reach $always]
        set order [dict get $bus_plan repeater_order]
        if {$write_chains_east_west && [bus_far_is_macro $origin [lmap load $loads { lindex $load 0 }] $points \
                [dict get $bus_plan repeater_weight]]} { set order east-west }
        lassign [bus_chain $origin $points $spacing [dict get $bus_plan repeater_weight] $mouth $order] count far longest
        incr count $mouths
        set far_load [lindex $loads $far 0]
        dict incr lengths [expr {min(int($longest / $dbu / 25) * 25, 250)}]
        dict incr ends "[kind_name $driver] to [kind_name $far_load]"
        lappend longest_bits [list $longest [[$driver getNet] getName] [$driver getName] [$far_load getName]]
        incr estimate $count
        if {$count} { incr long_bits }
    }
    if {$bits == 0} { lappend failures "$name: no own net to estimate, so the bus is missing from $design" }

    set planned [dict get $bus_plan repeater_count]
    set tolerance [format %g [dict get $bus_plan repeater_tolerance]][expr {[dict get $bus_plan repeater_tolerance_unit] eq "percent" ? "%" : ""}]
    set longest_bits [lsort -real -decreasing -index 0 $longest_bits]
    set longest_um [expr {[llength $longest_bits] ? [lindex $longest_bits 0 0] / double($dbu) : 0}]
    lappend rows [list $name $bits [format "%.0f" $longest_um] $long_bits $estimate $planned $tolerance \
        [expr {$estimate == $planned ? "same" : "differs"}]]

    say "$name"
    say [format "  %d bits, %d of them with repeaters, %d %s" $bits $long_bits $estimate [dict get $bus_plan repeater_cell]]
    say "  bits by longest driver-to-load distance, in 25 um steps: [lsort -integer -stride 2 $lengths]"
    say "  driver to farthest load, by position: [join [lmap {pair count} [lsort -stride 2 -index 1 -integer -decreasing $ends] { format "%d %s" $count $pair }] ", "]"
    foreach entry [lrange $longest_bits 0 2] {
        lassign $entry length net_name from to
        say [format "  %.0f um on %s, from %s to %s" [expr {$length / double($dbu)}] $net_name $from $to]
    }
}

say ""
say [format "%d unplaced logic cells reach no positioned cell and stand at the die's centre%s" \
    [llength $unplaceable] [expr {[llength $unplaceable] ? ", first [lrange $unplaceable 0 4]" : ""}]]
say ""
set header {bus bits longest_um repeated_bits estimate plan tolerance table}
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
    lassign $row name bits longest long_bits estimate planned
    if {$estimate != $planned} { lappend failures "$name: the Buses table plans $planned repeaters, the estimate gives $estimate" }
}
finish
