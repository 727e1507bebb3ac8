# routing layer range of each bus
namespace eval bus_layers {
    variable ranges {
        "channel headers and beats" M2-M7
        "header enqueue" M5-M7
        "beat slices" M5-M7
        "pool read-out" M5-M7
        "tracker ready and grant" M4-M6
        "queue heads" M4-M7
        "granted header" M2-M5
        "line to flit" M2-M5
        "flit" M2-M5
    }
    variable legs {}
    variable access_layers {}

    proc bus {name body} {
        variable legs
        set leg {}
        foreach {key value} $body {
            if {$key eq "leg"} {
                dict lappend legs $name $value
            } else {
                dict set leg $key $value
            }
        }
        if {[dict size $leg]} { dict lappend legs $name $leg }
    }

    proc nets_of {spec} {
        set nets {}
        foreach {kind patterns} $spec {
            if {$kind eq "pins"} {
                foreach pin [get_pins -quiet $patterns] {
                    set net [[sta::sta_to_db_pin $pin] getNet]
                    if {$net ne "NULL"} { dict set nets $net 1 }
                }
            } else {
                foreach port [get_ports -quiet $patterns] {
                    set net [[sta::sta_to_db_port $port] getNet]
                    if {$net ne "NULL"} { dict set nets $net 1 }
                }
            }
        }
        dict keys $nets
    }

    proc combinational {inst} {
        set master [$inst getMaster]
        expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL"}
    }

    # nets reached from the given ones through combinational cells, forward or backward
    proc cone {nets forward} {
        set seen {}
        foreach net $nets { dict set seen $net 1 }
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] == $forward} continue
                    set inst [$iterm getInst]
                    if {![combinational $inst]} continue
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] != $forward} continue
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [dict exists $seen $other_net]} continue
                        dict set seen $other_net 1
                        lappend next $other_net
                    }
                }
            }
            set nets $next
        }
        return $seen
    }

    source scripts/busplan/buses.tcl
}

# nets on the paths from each leg's start pins to its end pins, repeaters and gates between them included
set bus_layers::applied {}
dict for {name range} $bus_layers::ranges {
    set nets {}
    foreach leg [dict get $bus_layers::legs $name] {
        set ahead [bus_layers::cone [bus_layers::nets_of [dict get $leg from]] 1]
        set behind [bus_layers::cone [bus_layers::nets_of [dict get $leg to]] 0]
        dict for {net flag} $ahead {
            if {[dict exists $behind $net]} { dict set nets $net 1 }
        }
    }
    # a net shared with an earlier bus takes this bus's range
    set shared 0
    foreach net [dict keys $nets] {
        if {[dict exists $bus_layers::applied $net]} { incr shared }
        dict set bus_layers::applied $net 1
    }
    set_net_routing -layers $range [lmap net [dict keys $nets] { $net getName }]
    puts [format "bus layers: %-26s %5d nets on %s, %d of them shared with an earlier bus" $name [dict size $nets] $range $shared]
}
