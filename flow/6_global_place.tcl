source flow/common.tcl

load_stage 5_taps_scan
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
run_hook global_place

# stations of the bus plan: port, skid and flit registers under their pins
source flow/stations.tcl
source scripts/busplan/plan.tcl
source scripts/busplan/nets.tcl
dict for {name station} [dict get [read_bus_plan $bus_plan_doc] stations] {
    place_station $name [station_registers $station] [dict get $station box] $station_density
}

# write selects at the north end of each pair's channel
source flow/selects.tcl
set dbu [$block getDefUnits]
fence_pairs

# the band above queue pair 0 is where the east-west buses cross the macro row, so its cells are
# held to a lower density there to leave the buses their planned layers
set crossing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_q0.* [$inst getName]]} { lappend crossing [$inst getBBox] }
}
if {[llength $crossing] != 2} { stop "queue pair 0 has [llength $crossing] macros" }
set crossing_x0 [tcl::mathfunc::min {*}[lmap box $crossing { $box xMin }]]
set crossing_x1 [tcl::mathfunc::max {*}[lmap box $crossing { $box xMax }]]
set crossing_y0 [expr {[tcl::mathfunc::max {*}[lmap box $crossing { $box yMax }]] + round($macro_halo * $dbu)}]
set crossing_y1 [expr {$crossing_y0 + round($crossing_height * $dbu)}]
set blockage [odb::dbBlockage_create $block $crossing_x0 $crossing_y0 $crossing_x1 $crossing_y1]
$blockage setMaxDensity $crossing_density
puts [format "crossing above queue pair 0: %.1f to %.1f um by %.1f to %.1f um, density %.0f%%" \
    [expr {double($crossing_x0) / $dbu}] [expr {double($crossing_x1) / $dbu}] \
    [expr {double($crossing_y0) / $dbu}] [expr {double($crossing_y1) / $dbu}] $crossing_density]

# the own nets of the buses with planned repeaters, and of the queue heads whose chains start at the
# macro row, are left whole by the placer's repair, so that the repeater stage places the planned
# repeaters on them rather than counting what the repair put there
source scripts/busplan/buses.tcl
set held {}
foreach name $held_buses {
    foreach net [bus_bit_nets $name] {
        if {[llength [$net getBTerms]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "bus nets held from the placer's repair: [llength $held]"

# the write mask is tied high. A turned macro has its mask pins 18 to 31 um down the channel, and one tie
# for the row, as synthesis gives it, or for a macro would join its climb to a column of pin stubs, so
# every few pins of a turned macro take a tie of their own
set tie_master [[ord::get_db] findMaster $mask_tie_cell]
set mask_ties 0
set old_ties {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {([string match u_pool* [$inst getName]] ? "pool" : "queue") ni $turned_pairs} continue
    set name [string map [list "\\" "" "\[" _ "\]" ""] [regsub {\.u_macro$} [$inst getName] {}]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match wmask_in* [[$iterm getMTerm] getName]]} { lappend pins [list [[$iterm getBBox] yMin] $iterm] }
    }
    set pins [lmap entry [lsort -integer -index 0 $pins] { lindex $entry 1 }]
    for {set first 0} {$first < [llength $pins]} {incr first $mask_pins_per_tie} {
        set group [expr {$first / $mask_pins_per_tie}]
        set tie [odb::dbInst_create $block $tie_master $name.mask_tie_$group]
        set net [odb::dbNet_create $block $name.mask_high_$group]
        [$tie findITerm $mask_tie_cell_pin] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $mask_pins_per_tie - 1}]] {
            dict set old_ties [$iterm getNet] 1
            $iterm disconnect
            $iterm connect $net
        }
        # the repair would otherwise give each pin a tie of its own
        $net setDoNotTouch 1
        incr mask_ties
    }
}
foreach old [dict keys $old_ties] {
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
}
if {$mask_ties} {
    global_connect
    puts "write mask ties: $mask_ties, one for every $mask_pins_per_tie pins"
}

global_placement -timing_driven -routability_driven -density $place_density
foreach net $held { $net setDoNotTouch 0 }

# the legalizer would take the blockage as a hard one, with taps under it
odb::dbBlockage_destroy $blockage

# clock source of a net, through clock gates, buffers and inverters
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {CLK A} && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
}

# flops that feed a net through at most depth gates
proc fanin_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return [list $inst] }
        if {$depth == 0} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[fanin_flops [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# flops that a net reaches through at most depth gates, and "other" for any other reader
proc fanout_flops {net depth} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found other }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found [expr {[[$iterm getMTerm] getName] eq "D" ? $inst : "other"}]
            continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
        }
        if {$depth == 0 || [llength $outputs] != 1} {
            lappend found other
            continue
        }
        lappend found {*}[fanout_flops [lindex $outputs 0] [expr {$depth - 1}]]
    }
    return [lsort -unique $found]
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} { stop "[$inst getName] is clocked from '$root'" }
    dict set domain_of [$inst getName] $root
    dict lappend domains $root $inst
}

# a synchronizer's first stage takes a flop of the other clock and feeds one flop of its own, its second stage,
# which then follows it straight in the chain, so that the first stage feeds nothing else
set follower {}
set led {}
foreach root [dict keys $domains] {
    foreach inst [dict get $domains $root] {
        set foreign 0
        foreach source [fanin_flops [[$inst findITerm D] getNet] 2] {
            set source_name [$source getName]
            if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $root} { set foreign 1 }
        }
        if {!$foreign} continue
        set readers [fanout_flops [[$inst findITerm QN] getNet] 2]
        if {[llength $readers] != 1 || $readers eq "other"} continue
        set second [lindex $readers 0]
        if {[$second findITerm SI] eq "NULL" || [dict get $domain_of [$second getName]] ne $root} continue
        dict set follower [$inst getName] $second
        dict set led [$second getName] 1
    }
}

# the tie and buffers that held a scan output low go once nothing else reads them
proc remove_tie {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads} return
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} return
        set net [lindex $inputs 0]
    }
}

# chains follow a serpentine over bands of the core, cut into equal lengths
set chain_band 10.0
set dbu [$block getDefUnits]
proc serpentine_key {inst} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::chain_band * $::dbu))}]
    list $band [expr {$band % 2 ? -$x : $x}]
}
set chain_counts {clk 16 ring_clk 1}
set first_port {clk 0 ring_clk 16}
set report [open $build_dir/reports/6_scan_chains.rpt w]
foreach root {clk ring_clk} {
    set keyed {}
    foreach inst [dict get $domains $root] {
        if {[dict exists $led [$inst getName]]} continue
        lappend keyed [list {*}[serpentine_key $inst] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} { lappend order [dict get $follower [$inst getName]] }
    }
    set count [dict get $chain_counts $root]
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {[dict get $first_port $root] + $chain}]
        set end [expr {$chain == $count - 1 ? $total - 1 : ($chain + 1) * $total / $count - 1}]
        if {[dict exists $follower [[lindex $order $end] getName]]} { incr end }
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        for {set i $start} {$i <= $end} {incr i} {
            set inst [lindex $order $i]
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain_${port}_$i"]
            }
            [$inst findITerm SI] connect $previous
            set previous [$output getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_tie $tied
        puts $report [format "chain %2d %-8s %5d flops, first %s, last %s" $port $root [expr {$end - $start + 1}] \
            [[lindex $order $start] getName] [[lindex $order $end] getName]]
        set start [expr {$end + 1}]
    }
}
puts $report "[dict size $follower] synchronizer first stages lead straight into their second stage"
close $report
puts [read [open $build_dir/reports/6_scan_chains.rpt]]

check_constraints 6_global_place
check_supplies 6_global_place -floorplanning

save_stage 6_global_place
write_verilog $build_dir/6_global_place.v
