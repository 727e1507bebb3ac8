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

proc bus_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a point on the route from a to b, north-south first, as the repeater stage takes it
proc bus_along {a b fraction} {
    lassign $a ax ay
    lassign $b bx by
    set vertical [expr {abs($by - $ay)}]
    set walked [expr {$fraction * [bus_distance $a $b]}]
    if {$walked <= $vertical} {
        return [list $ax [expr {round($ay + ($by > $ay ? 1 : -1) * $walked)}]]
    }
    return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * ($walked - $vertical))}] $by]
}

# the repeater stage's rule on one driver and its loads: a chain every spacing or less towards the
# farthest load, each load on the nearest point of the chain, and no repeater past the last point that
# serves one; gives the count, the index of the farthest load and its distance
proc bus_rule {origin points spacing} {
    set longest -1
    set far 0
    set index 0
    foreach point $points {
        set length [bus_distance $origin $point]
        if {$length > $longest} {
            set longest $length
            set far $index
        }
        incr index
    }
    set stages [expr {int(ceil(double($longest) / $spacing)) - 1}]
    if {$stages < 1} { return [list 0 $far $longest] }
    set chain [list $origin]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend chain [bus_along $origin [lindex $points $far] [expr {double($stage) / ($stages + 1)}]]
    }
    set last 0
    foreach point $points {
        set best 0
        for {set link 1} {$link < [llength $chain]} {incr link} {
            if {[bus_distance $point [lindex $chain $link]] < [bus_distance $point [lindex $chain $best]]} { set best $link }
        }
        set last [expr {max($last, $best)}]
    }
    list $last $far $longest
}
