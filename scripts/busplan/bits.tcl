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

# a point on the route from a to b, north-south first unless the plan routes the bus east-west first,
# as the repeater stage takes it
proc bus_along {a b fraction {weight 1.0} {order north-south}} {
    lassign $a ax ay
    lassign $b bx by
    set walked [expr {$fraction * [bus_distance $a $b $weight]}]
    if {$order eq "east-west"} {
        set across [expr {$weight * abs($bx - $ax)}]
        if {$walked <= $across} {
            return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * $walked / $weight)}] $ay]
        }
        return [list $bx [expr {round($ay + ($by > $ay ? 1 : -1) * ($walked - $across))}]]
    }
    set vertical [expr {abs($by - $ay)}]
    if {$walked <= $vertical} {
        return [list $ax [expr {round($ay + ($by > $ay ? 1 : -1) * $walked)}]]
    }
    return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * ($walked - $vertical) / $weight)}] $by]
}

# the repeater stage's rule on one driver and its loads: a chain every spacing or less towards the
# farthest load, each load on the nearest point of the chain, and no repeater past the last point that
# serves one. A chain may start at a given first point (the mouth of a pair's channel) and go on from
# there. Gives the count, the index of the farthest load, its distance and the chain's points.
proc bus_chain {origin points spacing {weight 1.0} {first ""} {order north-south}} {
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
    lassign [lindex $points $far] far_x far_y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set point [bus_along $start [lindex $points $far] [expr {double($stage) / ($stages + 1)}] $weight $order]
        lappend chain [bus_clear $point [expr {$order eq "east-west" ? [lindex $point 0] != $far_x : [lindex $point 1] == $far_y}]]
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

# a chain point inside a keep-out box moves along its leg of the route to the nearer side of the box,
# and one inside a fence, where it could not stand, to the fence's north side and the given lift beyond
set ::bus_keepout {}
set ::bus_fences {}
set ::bus_lift 0
proc bus_clear {point across} {
    lassign $point x y
    foreach box $::bus_keepout {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        if {$across} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        } else {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
        }
    }
    foreach box $::bus_fences {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set y [expr {$y1 + $::bus_lift}] }
    }
    list $x $y
}

proc bus_rule {origin points spacing {weight 1.0} {order north-south}} {
    lrange [bus_chain $origin $points $spacing $weight "" $order] 0 2
}

# each macro's pair: the x span of its two macros and the height of the mouth of their channel, a given
# height above the pair
proc bus_pairs {above} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {^u_pool\.g_ram\\?\[(\d+)\\?\]} $name -> macro]} {
            dict lappend members pool_pair_[expr {$macro % 4}] $inst
        } elseif {[regexp {^u_q(\d+)\.} $name -> queue]} {
            dict lappend members queue_$queue $inst
        } else {
            error "$name belongs to no pair"
        }
    }
    set pairs {}
    dict for {pair insts} $members {
        set boxes [lmap inst $insts { $inst getBBox }]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + round($above * $dbu)}]
        foreach inst $insts { dict set pairs [$inst getName] [list $pair $x0 $x1 $y] }
    }
    return $pairs
}

# the mouth of a macro driver's pair, where one of its loads lies beyond the pair by more than the reach,
# or always
proc bus_mouth {pairs macro origin points reach {always 0}} {
    if {![dict exists $pairs $macro]} { return "" }
    lassign [dict get $pairs $macro] pair x0 x1 y
    if {$always} { return [list [lindex $origin 0] $y] }
    foreach point $points {
        set x [lindex $point 0]
        if {$x < $x0 - $reach || $x > $x1 + $reach} { return [list [lindex $origin 0] $y] }
    }
    return ""
}

# the band above queue pair 0, where the east-west buses cross the macro row, from a height above the
# pair's macros, in database units
proc bus_crossing_box {above height} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_q0.* [$inst getName]]} { lappend boxes [$inst getBBox] }
    }
    if {[llength $boxes] != 2} { error "queue pair 0 has [llength $boxes] macros" }
    set y0 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + round($above * $dbu)}]
    list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] $y0 \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [expr {$y0 + round($height * $dbu)}]
}

# whether the farthest load is a macro pin, whose chain then runs east-west above the row and drops into
# the pair's channel last
proc bus_far_is_macro {origin loads points weight} {
    set longest -1
    set far ""
    foreach load $loads point $points {
        set length [bus_distance $origin $point $weight]
        if {$length > $longest} {
            set longest $length
            set far $load
        }
    }
    expr {$far ne "" && [[[$far getInst] getMaster] isBlock]}
}
