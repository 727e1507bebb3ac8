# bus nets whose routed wires leave the plan's layers away from a pin: the router may drop below a
# net's range for a short jog, which the bus plan allows only beside a pin, so those nets lose
# their wires and are routed again
source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl

proc off_plan_nets {plan} {
    set ::off_plan_boxes {}
    set dbu [[ord::get_db_block] getDefUnits]
    set match [dict get $plan match]
    set reach [expr {[dict get $match access_distance] * $dbu}]
    set access [dict get $match access_layers]
    set owner {}
    bus_forget
    dict for {name bus} [dict get $plan buses] {
        foreach net [bus_nets $name] { dict set owner $net [dict get $bus layers] }
    }
    set found {}
    dict for {net layers} $owner {
        set routing [$net getWire]
        if {$routing eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $paths begin $routing
        set off 0
        while {!$off && [$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer in $layers} continue
                if {$layer ni $access} { set off 1; break }
                # both ends of the wire's centre line, as the bus plan check measures it
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                set half [expr {min($dx, $dy) / 2}]
                set ends [list [expr {[$shape xMin] + $half}] [expr {[$shape yMin] + $half}] \
                    [expr {$dx >= $dy ? [$shape xMax] - $half : [$shape xMin] + $half}] \
                    [expr {$dx >= $dy ? [$shape yMin] + $half : [$shape yMax] - $half}]]
                set near 0
                foreach box $pins {
                    set far 0
                    foreach {x y} $ends {
                        set far [expr {max($far, max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax]))}]
                    }
                    if {$far <= $reach} { set near 1; break }
                }
                if {!$near} {
                    lappend ::off_plan_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    set off 1
                    break
                }
            }
        }
        if {$off} { lappend found $net }
    }
    return $found
}

# signal nets, clocks left out, with a wire within the margin of one of the boxes
proc nets_near {boxes margin} {
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set routing [$net getWire]
        if {$routing eq "NULL"} continue
        $paths begin $routing
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin &&
                        [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} { set hit 1; break }
                }
                if {$hit} break
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}
