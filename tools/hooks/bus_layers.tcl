# each bus routed on the layers of its plan; a net that two buses share takes the range of the later one
source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
bus_forget
dict for {name bus} [dict get [read_bus_plan $::bus_plan_doc] buses] {
    set layers [lsort -dictionary [dict get $bus layers]]
    set range [lindex $layers 0]-[lindex $layers end]
    set names [lmap net [bus_nets $name] { $net getName }]
    if {![llength $names]} { stop "bus '$name' has no nets to route" }
    set_net_routing -layers $range $names
    puts [format "bus layers: %-26s %5d nets on %s" $name [llength $names] $range]
}
