source flow/settings.tcl

set def $::env(ENQUEUE_DEF)
set report $::env(ENQUEUE_REPORT)
set layout $::env(ENQUEUE_LAYOUT)
set generator "scripts/busplan/header_enqueue.tcl"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
source scripts/busplan/bits.tcl
set bus "header enqueue"
set spacing [expr {round([dict get [dict get [read_bus_plan $bus_plan_doc] buses] $bus repeater_spacing] * $dbu)}]

set lines {}
proc say {text} {
    lappend ::lines $text
}
proc sum {args} { tcl::mathop::+ 0 {*}$args }
proc um {value} { expr {double($value) / $::dbu} }
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { bus_distance $a $b }
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return 0 }
    expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc spread {points} {
    if {![llength $points]} { return "none" }
    set xs [lmap point $points { um [lindex $point 0] }]
    set ys [lmap point $points { um [lindex $point 1] }]
    format "x %.1f to %.1f (mean %.1f), y %.1f to %.1f (mean %.1f)" \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[sum {*}$xs] / [llength $xs]}] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [expr {[sum {*}$ys] / [llength $ys]}]
}
proc mean_point {points} {
    set count [llength $points]
    list [expr {[sum {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[sum {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
proc lengths {values} {
    if {![llength $values]} { return "none" }
    set over [llength [lmap value $values { expr {$value > $::spacing ? 1 : [continue]} }]]
    format "%d, median %.1f um, worst %.1f um, %d over %.0f um" [llength $values] [um [median $values]] \
        [um [tcl::mathfunc::max {*}$values]] $over [um $::spacing]
}
proc masters {cells} {
    set counts {}
    foreach cell $cells { dict incr counts [[$cell getMaster] getName] }
    return $counts
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set bus_set {}
foreach net [bus_nets $bus] { dict set bus_set $net 1 }
set own_set {}
foreach net [bus_bit_nets $bus] { dict set own_set $net 1 }

# write pins of each queue and the select that drives each through buffers and inverters
set selects {}
set select_queue {}
set select_pin {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_q(\d)\.} [$inst getName] -> queue]} continue
    foreach iterm [$inst getITerms] {
        if {![string match wdata_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        dict lappend pins $queue $iterm
        set net [$iterm getNet]
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "" || [bus_cell_kind [$driver getInst]] ni {buffer inverter}} break
            set net ""
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
            }
            if {$net eq ""} break
        }
        if {$driver eq "" || [bus_cell_kind [$driver getInst]] ne "logic"} continue
        set select [$driver getInst]
        dict lappend selects $queue $select
        dict set select_queue $select $queue
        dict set select_pin $select $iterm
    }
}

# select logic of each queue, every logic cell on the bus nets behind its write pins
set cone_queues {}
foreach queue [dict keys $pins] {
    dict for {net flag} [bus_walk [dict get $pins $queue] 0 {buffer inverter logic}] {
        if {![dict exists $bus_set $net]} continue
        set driver [driver_of $net]
        if {$driver eq "" || [bus_cell_kind [$driver getInst]] ne "logic"} continue
        dict set cone_queues [$driver getInst] $queue 1
    }
}
proc queues_of {inst} {
    expr {[dict exists $::cone_queues $inst] ? [join [lsort [dict keys [dict get $::cone_queues $inst]]] ,] : "-"}
}

# port registers behind a select, backward over the bus nets
proc feeding_registers {inst} {
    set found {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach input [$cell getITerms] {
            if {![$input isInputSignal]} continue
            set net [$input getNet]
            if {$net eq "NULL" || ![dict exists $::bus_set $net] || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[bus_cell_kind $source] eq "station"} {
                dict set found $source 1
            } else {
                lappend queue $source
            }
        }
    }
    dict keys $found
}

say "header enqueue of $layout, generated by $generator from [file tail $def]"
say ""
say "write selects, the logic cell that drives each queue write data pin through buffers and inverters;"
say "estimate: halfway between the mean of the port registers that feed the select and its pin, as the repeater estimate stands a logic cell"
set register_select {}
foreach queue [lsort [dict keys $selects]] {
    set cells [lsort -unique [dict get $selects $queue]]
    set points [lmap cell $cells { centre $cell }]
    set before {}
    set after {}
    set guessed {}
    set moved {}
    set channels {}
    foreach cell $cells {
        set registers [feeding_registers $cell]
        set pin [centre [dict get $select_pin $cell]]
        set here [centre $cell]
        if {![llength $registers]} continue
        foreach register $registers {
            if {[regexp {^u_ing(\d)} [$register getName] -> channel]} { dict incr channels $channel }
            lappend before [distance [centre $register] $here]
            dict lappend register_select $register $cell
        }
        lappend after [distance $here $pin]
        set guess [mean_point [list [mean_point [lmap register $registers { centre $register }]] $pin]]
        lappend guessed $guess
        lappend moved [distance $here $guess]
    }
    say [format "queue %d: %d selects (%s), %s" $queue [llength $cells] \
        [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing [masters $cells]] { format "%d %s" $count $master }] ", "] [spread $points]]
    say [format "  fed by port registers of channels %s" [join [lmap {channel count} [lsort -stride 2 $channels] { format "%s (%d)" $channel $count }] ", "]]
    say [format "  port register to select %s" [lengths $before]]
    say [format "  select to write pin %s" [lengths $after]]
    if {[llength $guessed]} {
        say [format "  estimate would stand them at %s, a median %.1f um from where they are" [spread $guessed] [um [median $moved]]]
    }
    set logic [lmap {cell queues} $cone_queues { expr {[dict exists $queues $queue] ? $cell : [continue]} }]
    set alone [lmap cell $logic { expr {[dict size [dict get $cone_queues $cell]] == 1 ? $cell : [continue]} }]
    say [format "  select logic behind the pins %d cells, %d of them serving this queue alone, %s" [llength $logic] [llength $alone] \
        [spread [lmap cell $alone { centre $cell }]]]
    set pin_points [lmap iterm [dict get $pins $queue] { centre $iterm }]
    say [format "  write pins %s" [spread $pin_points]]
}

# own nets, the port register side by channel and the write pin side by queue
say ""
say "own nets, driver to farthest load (and half perimeter)"
foreach channel {0 1 2 3} {
    set registers [bus_query [list pins [list u_ing$channel.port_hdr*/Q* u_ing$channel.held_line*/Q*]]]
    set nets [bus_walk $registers 1 {buffer inverter}]
    set far {}
    set spans {}
    foreach net [dict keys $nets] {
        if {![dict exists $own_set $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set origin [centre $driver]
        set reach 0
        set box [$net getTermBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set reach [expr {max($reach, [distance $origin [centre $iterm]])}] }
        }
        lappend far $reach
        lappend spans [expr {[$box dx] + [$box dy]}]
    }
    say [format "  channel %d port registers: %s; half perimeter median %.1f um" $channel [lengths $far] [um [median $spans]]]
}
foreach queue [lsort [dict keys $pins]] {
    set nets [bus_walk [dict get $pins $queue] 0 {buffer inverter}]
    set far {}
    set spans {}
    foreach net [dict keys $nets] {
        if {![dict exists $own_set $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set origin [centre $driver]
        set reach 0
        set box [$net getTermBBox]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set reach [expr {max($reach, [distance $origin [centre $iterm]])}] }
        }
        lappend far $reach
        lappend spans [expr {[$box dx] + [$box dy]}]
    }
    say [format "  queue %d write pins: %s; half perimeter median %.1f um" $queue [lengths $far] [um [median $spans]]]
}
set repaired [llength [lmap inst [$block getInsts] { expr {[string match rebuffer* [$inst getName]] ? 1 : [continue]} }]]
say [format "  placement repair cells (rebuffer*) in the design: %d" $repaired]

# long bits and the buffers that they take on the way to the farthest load
proc origin_of {inst} {
    set name [$inst getName]
    if {[string match rebuffer* $name]} { return "placement repair" }
    if {[string match bus_repeater* $name]} { return "bus repeater" }
    if {[regexp {^([a-z_]+?)_?\d+$} $name -> prefix]} { return $prefix }
    return "netlist"
}
set long {}
foreach bit [bus_bits $bus] {
    lassign $bit driver loads
    lassign [bus_rule [centre $driver] [lmap load $loads { centre [lindex $load 0] }] $spacing] count far longest
    if {!$count} continue
    set source [$driver getInst]
    set target [lindex $loads $far 0]
    set target_inst [$target getInst]
    if {[[$target_inst getMaster] isBlock]} {
        regexp {^u_q(\d)} [$target_inst getName] -> queue
        set leg "select to pin"
    } else {
        set queue [queues_of $target_inst]
        set leg [expr {[bus_cell_kind $source] eq "station" ? "register to select" : "logic to logic"}]
    }
    set path [lindex $loads $far 1]
    set buffers [llength [lmap inst $path { expr {[bus_cell_kind $inst] eq "buffer" ? 1 : [continue]} }]]
    set inverters [expr {[llength $path] - $buffers}]
    lappend long [list $leg $queue [um $longest] $count [expr {min($count, $buffers + $inverters / 2)}] $source $target $path]
}
say ""
say [format "long bits, farthest load over %.0f um from the driver: %d, asking %d, taking %d" [um $spacing] [llength $long] \
    [sum {*}[lmap bit $long { lindex $bit 3 }]] [sum {*}[lmap bit $long { lindex $bit 4 }]]]
set groups {}
foreach bit $long { dict lappend groups [list [lindex $bit 0] [lindex $bit 1]] $bit }
foreach key [lsort [dict keys $groups]] {
    set bits [dict get $groups $key]
    set cells {}
    set origins {}
    foreach bit $bits {
        foreach inst [lindex $bit 7] {
            lappend cells $inst
            dict incr origins "[origin_of $inst] [bus_cell_kind $inst]"
        }
    }
    set reaches [lmap bit $bits { lindex $bit 2 }]
    set channels {}
    foreach bit $bits {
        if {[regexp {^u_ing(\d)} [[lindex $bit 5] getName] -> channel]} { dict incr channels "channel $channel" }
    }
    say [format "  %s, queue %s: %d bits (%s), %.1f to %.1f um (median %.1f), take %d; on the way %s" [lindex $key 0] [lindex $key 1] \
        [llength $bits] [join [lmap {channel count} [lsort -stride 2 $channels] { format "%d %s" $count $channel }] ", "] [tcl::mathfunc::min {*}$reaches] [tcl::mathfunc::max {*}$reaches] [median $reaches] \
        [sum {*}[lmap bit $bits { lindex $bit 4 }]] \
        [join [lmap {origin count} [lsort -stride 2 -index 1 -integer -decreasing $origins] { format "%d %s" $count $origin }] ", "]]
    if {[llength $cells]} { say "    those cells stand at [spread [lmap inst $cells { centre $inst }]]" }
}
say ""
say "bit by bit: leg, queue, farthest load distance, asked, taken, driver, farthest load, cells on the way (x, y)"
foreach bit [lsort -index 2 -real -decreasing $long] {
    lassign $bit leg queue reach count given source target path
    set target_name "[[$target getInst] getName]/[[$target getMTerm] getName]"
    set cells [lmap inst $path { format "%s %s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] {*}[lmap value [centre $inst] { um $value }] }]
    say [format "  %-17s %s %6.1f %d %d %s (%.1f, %.1f) -> %s (%.1f, %.1f): %s" $leg $queue $reach $count $given \
        [$source getName] {*}[lmap value [centre $source] { um $value }] $target_name {*}[lmap value [centre $target] { um $value }] \
        [expr {[llength $cells] ? [join $cells ", "] : "none"}]]
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
