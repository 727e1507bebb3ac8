# bits of a bus: every driver of an own net that is no buffer or inverter, with the loads that its own nets
# reach through buffers and inverters alone; a load is its pin and the buffers and inverters on its way
proc bus_bits {name} {
    set own {}
    foreach net [bus_bit_nets $name] { dict set own $net 1 }
    set bits {}
    dict for {net flag} $own {
        if {[llength [$net getBTerms]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [bus_cell_kind [$driver getInst]] in {buffer inverter}} continue
        set loads [bus_bit_loads $net $own {}]
        if {[llength $loads]} { lappend bits [list $driver $loads] }
    }
    return $bits
}

proc bus_bit_loads {net own path} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        if {[bus_cell_kind $inst] in {buffer inverter}} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
        }
        if {$output ne "" && $output ne "NULL" && [dict exists $own $output] && ![llength [$output getBTerms]]} {
            lappend loads {*}[bus_bit_loads $output $own [concat $path [list $inst]]]
        } else {
            lappend loads [list $iterm $path]
        }
    }
    return $loads
}

# a route's length for the repeaters, east-west runs weighted by the ratio of the north-south spacing
# to the east-west one, since they lie on the more resistive layers
proc bus_distance {a b {weight 1.0}} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + $weight * abs([lindex $a 0] - [lindex $b 0])}
}

# a point on the route from a to b, north-south first, as the repeater stage takes it
proc bus_along {a b fraction {weight 1.0}} {
    lassign $a ax ay
    lassign $b bx by
    set vertical [expr {abs($by - $ay)}]
    set walked [expr {$fraction * [bus_distance $a $b $weight]}]
    if {$walked <= $vertical} {
        return [list $ax [expr {round($ay + ($by > $ay ? 1 : -1) * $walked)}]]
    }
    return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * ($walked - $vertical) / $weight)}] $by]
}

# the repeater stage's rule on one driver and its loads: a chain every spacing or less towards the
# farthest load, each load on the nearest point of the chain, and no repeater past the last point that
# serves one. A chain may start at a given first point (the mouth of a pair's channel) and go on from
# there. Gives the count, the index of the farthest load, its distance and the chain's points.
proc bus_chain {origin points spacing {weight 1.0} {first ""}} {
    set longest -1
    set far 0
    set index 0
    foreach point $points {
        set length [bus_distance $origin $point $weight]
        if {$length > $longest} {
            set longest $length
            set far $index
        }
        incr index
    }
    set chain [list $origin]
    set start $origin
    if {$first ne ""} {
        lappend chain $first
        set start $first
    }
    set rest [bus_distance $start [lindex $points $far] $weight]
    set stages [expr {int(ceil(double($rest) / $spacing)) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend chain [bus_along $start [lindex $points $far] [expr {double($stage) / ($stages + 1)}] $weight]
    }
    set last 0
    set served {}
    foreach point $points {
        set best 0
        for {set link 1} {$link < [llength $chain]} {incr link} {
            if {[bus_distance $point [lindex $chain $link] $weight] < [bus_distance $point [lindex $chain $best] $weight]} { set best $link }
        }
        lappend served $best
        set last [expr {max($last, $best)}]
    }
    list $last $far $longest [lrange $chain 0 $last] $served
}

proc bus_rule {origin points spacing {weight 1.0}} {
    lrange [bus_chain $origin $points $spacing $weight] 0 2
}
