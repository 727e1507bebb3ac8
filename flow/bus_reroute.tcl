# bus nets whose routed wires leave the plan's layers away from a pin: the router may drop below a
# net's range for a short jog, which the bus plan allows only beside a pin, so those nets lose
# their wires and are routed again
source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl

proc off_plan_nets {plan} {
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
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set near 0
                foreach box $pins {
                    set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
                    if {$gap <= $reach} { set near 1; break }
                }
                if {!$near} { set off 1; break }
            }
        }
        if {$off} { lappend found $net }
    }
    return $found
}
