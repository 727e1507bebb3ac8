# objects by query, as database pins and ports
proc bus_query {spec} {
    set found {}
    foreach {kind patterns} $spec {
        if {$kind eq "pins"} {
            foreach pin [get_pins -quiet $patterns] {
                lappend found [sta::sta_to_db_pin $pin]
            }
        } elseif {$kind eq "ports"} {
            foreach port [get_ports -quiet $patterns] {
                lappend found [sta::sta_to_db_port $port]
            }
        } else {
            error "query kind '$kind' is neither pins nor ports"
        }
    }
    return $found
}

proc bus_legs {name} {
    if {![info exists ::bus_queries] || ![dict exists $::bus_queries $name]} {
        error "bus '$name' has no query, or scripts/busplan/buses.tcl is not loaded"
    }
    dict get $::bus_queries $name
}

proc bus_cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::bus_cell_kinds($name)]} {
        if {[$master isBlock] || [$master isSequential]} {
            set kind station
        } else {
            set cell [sta::find_liberty_cell $name]
            set kind [expr {$cell eq "NULL" ? "logic" : [$cell is_buffer] ? "buffer" : [$cell is_inverter] ? "inverter" : "logic"}]
        }
        set ::bus_cell_kinds($name) $kind
    }
    return $::bus_cell_kinds($name)
}

proc bus_is_port {object} { string match *dbBTerm $object }

proc bus_object_net {object} {
    set net [$object getNet]
    expr {$net eq "NULL" || [$net isSpecial] ? "" : $net}
}

# nets reached from the start objects through cells of the given kinds, forward from outputs
# or backward from inputs; registers, macros and ports end every walk
proc bus_walk {objects forward kinds} {
    set seen {}
    set nets {}
    foreach object $objects {
        set net [bus_object_net $object]
        if {$net ne "" && ![dict exists $seen $net]} {
            dict set seen $net 1
            lappend nets $net
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[bus_cell_kind $inst] ni $kinds} continue
                foreach other [$inst getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set other_net [bus_object_net $other]
                    if {$other_net eq "" || [dict exists $seen $other_net]} continue
                    dict set seen $other_net 1
                    lappend next $other_net
                }
            }
        }
        set nets $next
    }
    return $seen
}

# nets on the paths from each leg's start pins to its end pins through combinational cells
proc bus_nets {name} {
    if {[info exists ::bus_net_cache($name)]} { return $::bus_net_cache($name) }
    set nets {}
    foreach leg [bus_legs $name] {
        set ahead [bus_walk [bus_query [dict get $leg from]] 1 {buffer inverter logic}]
        set behind [bus_walk [bus_query [dict get $leg to]] 0 {buffer inverter logic}]
        dict for {net flag} $ahead {
            if {[dict exists $behind $net]} { dict set nets $net 1 }
        }
    }
    set ::bus_net_cache($name) [dict keys $nets]
}

# own nets, where the repeaters belong: the bus nets that carry a start bit away from its start
# pin, or a bit into an end pin, through buffers and inverters alone
proc bus_bit_nets {name} {
    if {[info exists ::bus_bit_cache($name)]} { return $::bus_bit_cache($name) }
    set chained {}
    foreach leg [bus_legs $name] {
        set chained [dict merge $chained \
            [bus_walk [bus_query [dict get $leg from]] 1 {buffer inverter}] \
            [bus_walk [bus_query [dict get $leg to]] 0 {buffer inverter}]]
    }
    set own {}
    foreach net [bus_nets $name] {
        if {[dict exists $chained $net]} { lappend own $net }
    }
    set ::bus_bit_cache($name) $own
}

# the nets are kept per bus, so a stage that inserts or removes cells clears them first
proc bus_forget {} {
    array unset ::bus_net_cache
    array unset ::bus_bit_cache
}

# registers of a station, by instance name
proc station_registers {station} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pattern [dict get $station registers] {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
