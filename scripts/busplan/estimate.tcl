source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set design [setting BUS_ESTIMATE_DESIGN ""]
set placed [setting BUS_ESTIMATE_PLACED $design]
set wires [setting BUS_ESTIMATE_WIRES global_route]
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
    say [format "bus_estimate: %d failed on %s in %.0f s" [llength $::failures] $::placed [expr {([clock milliseconds] - $::started) / 1000.0}]]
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
if {$wires ni {global_route placement}} { give_up "BUS_ESTIMATE_WIRES is '$wires', not global_route or placement" }
if {![file readable $design]} { give_up "can't read the design '$design'" }

# design at the slow corner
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
read_sdc $sdc
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# cells of the placed design by instance, to show what the stages after placement changed
set placed_masters {}
if {$placed ne $design} {
    if {[file extension $placed] ne ".def" || [catch {open $placed} channel]} { give_up "can't read the placed design '$placed' as DEF" }
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set placed_masters $name $master }
    }
    close $channel
    if {![dict size $placed_masters]} { give_up "$placed lists no components" }
}
set added 0
set resized 0
set removed 0
if {[dict size $placed_masters]} {
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_masters $name]} {
            incr added
            continue
        }
        incr kept
        if {[dict get $placed_masters $name] ne [[$inst getMaster] getName]} { incr resized }
    }
    set removed [expr {[dict size $placed_masters] - $kept}]
}

proc change_of {inst} {
    if {![dict size $::placed_masters]} { return "" }
    set name [$inst getName]
    if {![dict exists $::placed_masters $name]} { return added }
    set before [dict get $::placed_masters $name]
    expr {$before eq [[$inst getMaster] getName] ? "" : "placed $before"}
}

set clock ""
foreach candidate [all_clocks] {
    if {$clock eq "" || [get_property $candidate period] < [get_property $clock period]} { set clock $candidate }
}
set period [get_property $clock period]

proc is_port {object} { string match *dbBTerm $object }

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

proc step_delay {from to inverting} {
    lassign [arrivals $from] from_rise from_fall
    lassign [arrivals $to] to_rise to_fall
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

proc path_pins {object} {
    set pins {}
    while {$object ne ""} {
        set pins [linsert $pins 0 $object]
        set object $::back($object)
    }
    return $pins
}

# delay in cells that the stages added, and cells that they resized, on a path
proc path_changes {pins} {
    set added_delay 0.0
    set resized 0
    set previous ""
    foreach pin $pins {
        if {![is_port $pin] && $previous ne "" && ![is_port $previous] && [$pin getInst] eq [$previous getInst]} {
            set change [change_of [$pin getInst]]
            if {$change eq "added"} { set added_delay [expr {$added_delay + $::wire_delay($pin) - $::wire_delay($previous)}] }
            if {[string match "placed *" $change]} { incr resized }
        }
        set previous $pin
    }
    list $added_delay $resized
}

proc path_lines {pins} {
    set lines {}
    set last -1
    foreach pin $pins {
        set delay $::wire_delay($pin)
        if {$delay == $last && $pin ne [lindex $pins end]} continue
        if {[is_port $pin]} {
            set cell port
        } else {
            set cell [[[$pin getInst] getMaster] getName]
            set change [change_of [$pin getInst]]
            if {$change ne ""} { append cell ", $change" }
        }
        lappend lines [format "%6.1f  %s (%s)" $delay [$pin getName] $cell]
        set last $delay
    }
    return $lines
}

say "bus delay estimate of $placed"
if {$design ne $placed} {
    say "timed on $design, the placed design taken through the flow's clock tree and global route stages"
    say [format "cells against the placed design: %d added, %d removed, %d resized" $added $removed $resized]
}
say [format "slow corner with the constraints' derates, %.0f ps period of %s" $period [get_name $clock]]
if {$wires eq "global_route"} {
    say "wires: the global routes with the platform's layer and via RC"
} else {
    say "wires: placement estimate with the layer RC averaged over each bus's planned layers, east-west and north-south apart"
}
say ""

# global routes price every net at once; a placement estimate takes each bus's planned layers in turn
if {$wires eq "global_route"} {
    if {[catch {estimate_parasitics -global_routing} message]} { give_up "$design has no global routes to time: $message" }
    set ranges [list {}]
} else {
    set ranges [lsort -unique [lmap name $buses { dict get $bus_plans $name layers }]]
}
set results {}
foreach layers $ranges {
    if {$wires eq "placement"} {
        set_wire_rc -signal -layers $layers
        estimate_parasitics -placement
    }
    array unset ::arrival_cache
    foreach name $buses {
        if {$wires eq "placement" && [dict get $bus_plans $name layers] ne $layers} continue
        set worst {}
        set segments 0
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
                if {$worst eq "" || $delay > [lindex $worst 0]} {
                    set pins [path_pins $end]
                    set worst [list $delay $end [path_lines $pins] {*}[path_changes $pins]]
                }
            }
        }
        dict set results $name [list $worst $segments]
    }
}

set rows {}
foreach name $buses {
    lassign [dict get $results $name] worst segments
    if {$worst eq ""} {
        set patterns [concat {*}[lmap leg [dict get $bus_queries $name] { concat {*}[dict values [dict get $leg from]] }]]
        lappend failures "$name: no figure, since no start pin reaches an end pin (from [join $patterns { }])"
        continue
    }
    lassign $worst delay end path added_delay resized_cells
    say "$name"
    say [format "  %d segments, layers %s" $segments [join [dict get $bus_plans $name layers] " "]]
    say [format "  worst: %.0f ps into %s (plan %s ps)" $delay [$end getName] [dict get $bus_plans $name delay]]
    if {[dict size $placed_masters]} {
        say [format "  on its path: %.0f ps in cells added after placement, %d cells resized" $added_delay $resized_cells]
    }
    foreach line $path { say "    $line" }
    lappend rows [list $name $segments [format "%.0f" $added_delay] [format "%.0f" $delay] \
        [format "%.1f%%" [expr {100.0 * $delay / $period}]] [dict get $bus_plans $name delay]]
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
table {bus segments added_ps estimate_ps share plan_ps} $rows
say ""
finish
