source flow/common.tcl

# The reset fix placed and routed on the repeater ECO stage's layout, which is release 2.4's: the change
# list adds, replaces and reconnects the cells of the fix, only those cells are placed, only the nets
# whose pins changed lose their wires, and the rest of the layout stays as it is.
load_tree_stage 12_repeater_eco
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix $build_dir/reports/13_reset_eco
set change_list $::env(RESET_ECO_CHANGES)
lassign [split $signal_layers -] bottom_layer top_layer

source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
source scripts/busplan/bits.tcl
source flow/bus_reroute.tcl
set plan [read_bus_plan $bus_plan_doc]

# each net's wire as a sorted list of its shapes, to find the nets that the router moved
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_shapes $net] }
}
set placed_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set off_plan_before [llength [off_plan_nets $plan]]

# the incremental router learns of changed nets through the database, so it starts before the edits
run_hook bus_layers
set_routing_adjustments
global_route -start_incremental
remove_fillers

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stop "$::change_list line $::number: no instance $name" }
    return $inst
}
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { stop "$::change_list line $::number: no cell $name" }
    return $master
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "$::change_list line $::number: [$inst getName] has no pin $pin" }
    return $iterm
}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
# a net by name, or the net of INST/PIN
proc net_of {word} {
    set net [$::block findNet $word]
    if {$net ne "NULL"} { return $net }
    set slash [string last / $word]
    if {$slash > 0} {
        set inst [find_inst [string range $word 0 [expr {$slash - 1}]]]
        set net [[find_iterm $inst [string range $word [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} { return $net }
    }
    stop "$::change_list line $::number: no net $word"
}
proc set_down {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::moving $inst
}

# the cell that drives a net, through buffers and inverters, and whether it is a port
proc source_cell {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || $input eq "NULL"} { return $driver }
        set net [$input getNet]
    }
    return ""
}

# a scan flop joins the chain straight ahead of the nearest scan flop on its clock net whose scan input
# comes from another scan flop that does not also drive its data, so that a flop that takes its
# predecessor's output stays straight behind it
set reset_eco_scan_hold_cell HB1xp67_ASAP7_75t_L
proc join_chain {inst} {
    set clock [[find_iterm $inst CLK] getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$other findITerm SI] eq "NULL"} continue
        set scan_net [[$other findITerm SI] getNet]
        if {$scan_net eq "NULL"} continue
        set previous [source_cell $scan_net]
        if {$previous eq "" || [$previous findITerm SI] eq "NULL"} continue
        if {[source_cell [[$other findITerm D] getNet]] eq $previous} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { stop "$::change_list line $::number: no chain flop on [$clock getName] for [$inst getName]" }
    set scan_net [[$best findITerm SI] getNet]
    [find_iterm $inst SI] connect $scan_net
    [find_iterm $inst SE] connect [[$best findITerm SE] getNet]
    # the new link to the next flop's scan input runs through a delay cell, since the two flops stand
    # side by side on one leaf and sign-off read the bare link's hold at +9.3 ps at the fast corner
    set name reset_eco_scan_hold_[llength $::joined]
    set hold [odb::dbInst_create $::block [find_master $::reset_eco_scan_hold_cell] $name]
    set_down $hold {*}[$best getLocation]
    dict set ::added $name $hold
    set link [odb::dbNet_create $::block reset_eco_scan_link_[llength $::joined]]
    dict set ::created_nets [$link getName] $link
    [$hold findITerm A] connect [[find_iterm $inst QN] getNet]
    [$hold findITerm Y] connect $link
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $link
    touch $scan_net
    touch $link
    touch [[find_iterm $inst QN] getNet]
    touch [[find_iterm $inst SE] getNet]
    lappend ::joined [format "%-44s ahead of %-44s %5.1f um apart" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $::dbu}]]
}

# each long bit of a bus with planned repeaters whose way to its farthest load holds fewer cells than
# the spacing asks takes one repeater of the bus's cell, halfway along the longest piece of that way, and
# the loads of that piece nearer to the new repeater than to its driver move onto it
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc repeat_short_bits {} {
    if {$::repeater_keepout_height > 0} {
        set ::bus_keepout [list [bus_crossing_box 0 $::repeater_keepout_height]]
    }
    set ::bus_fences {}
    foreach group [$::block getGroups] {
        if {[$group getRegion] eq "NULL"} continue
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lappend ::bus_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {bus entry} [dict get $::plan buses] {
        if {![dict exists $entry repeater_cell]} continue
        set cell [dict get $entry repeater_cell]
        set master [find_master $cell]
        set spacing [expr {round([dict get $entry repeater_spacing] * $::dbu)}]
        set weight [expr {[dict get $entry repeater_spacing] / [dict get $entry repeater_spacing_ew]}]
        set order [dict get $entry repeater_order]
        bus_forget
        foreach bit [bus_bits $bus] {
            lassign $bit driver loads
            lassign [bus_rule [centre $driver] [lmap load $loads { centre [lindex $load 0] }] $spacing $weight $order] \
                count far longest
            set way [lindex $loads $far 1]
            if {!$count || [llength $way] >= $count} continue
            # the way's pieces: each from a driving pin to the next cell on the way or to the farthest load
            set points [list [centre $driver]]
            set nets [list [$driver getNet]]
            foreach inst $way {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend points [centre $iterm] }
                    if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
                }
            }
            lappend points [centre [lindex $loads $far 0]]
            set piece 0
            set piece_length -1
            for {set i 0} {$i < [llength $nets]} {incr i} {
                set length [bus_distance [lindex $points $i] [lindex $points [expr {$i + 1}]] $weight]
                if {$length > $piece_length} {
                    set piece $i
                    set piece_length $length
                }
            }
            set net [lindex $nets $piece]
            set origin [lindex $points $piece]
            set target [lindex $points [expr {$piece + 1}]]
            set point [bus_along $origin $target 0.5 $weight $order]
            set point [bus_clear $point [expr {$order eq "east-west" ? [lindex $point 0] != [lindex $target 0] : [lindex $point 1] == [lindex $target 1]}]]
            set name bus_repeater_short_[llength $::short_bits]
            set repeater [odb::dbInst_create $::block $master $name]
            set_down $repeater [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
            dict set ::added $name $repeater
            set output [odb::dbNet_create $::block ${name}_net]
            dict set ::created_nets ${name}_net $output
            set moved 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set where [centre $iterm]
                if {[bus_distance $where $point $weight] < [bus_distance $where $origin $weight]} {
                    $iterm disconnect
                    $iterm connect $output
                    incr moved
                }
            }
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $output
            touch $net
            touch $output
            lappend ::short_bits [format "%-16s %-24s %3d of %3d stages, %6.1f um to its farthest load; %s at %.1f %.1f halfway along %s (%.1f um), %d loads" \
                $bus [[$driver getNet] getName] [llength $way] $count [expr {$longest / double($::dbu)}] $name \
                [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}] [$net getName] \
                [expr {$piece_length / double($::dbu)}] $moved]
        }
    }
    if {[llength $::short_bits]} { set_dont_touch [get_cells bus_repeater_short_*] }
}

# the change list
set touched {}
set moving {}
set created_nets {}
set added {}
set removed {}
set joined {}
set short_bits {}
set number 0
foreach line [split [read_text $change_list] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0]/[llength $words] {
        cell/5 {
            lassign $words - name master_name near reference
            if {$near ne "near"} { stop "$change_list line $number: cannot read '$line'" }
            if {[$block findInst $name] ne "NULL"} { stop "$change_list line $number: $name exists already" }
            set master [find_master $master_name]
            set inst [odb::dbInst_create $block $master $name]
            set_down $inst {*}[[find_inst $reference] getLocation]
            dict set added $name $inst
        }
        replace/4 {
            lassign $words - old_name name master_name
            set old [find_inst $old_name]
            if {[$block findInst $name] ne "NULL"} { stop "$change_list line $number: $name exists already" }
            set master [find_master $master_name]
            set inst [odb::dbInst_create $block $master $name]
            set pins {}
            foreach iterm [$old getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                touch $net
                if {[$inst findITerm $pin] ne "NULL"} { dict set pins $pin $net }
            }
            lassign [$old getLocation] x y
            odb::dbInst_destroy $old
            dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
            set_down $inst $x $y
            dict set added $name $inst
            lappend removed $old_name
        }
        net/2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { stop "$change_list line $number: net $name exists already" }
            dict set created_nets $name [odb::dbNet_create $block $name]
        }
        connect/4 {
            lassign $words - inst_name pin word
            set iterm [find_iterm [find_inst $inst_name] $pin]
            set net [net_of $word]
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            touch $net
        }
        scan/2 {
            join_chain [find_inst [lindex $words 1]]
        }
        repeat_short_bits/1 {
            repeat_short_bits
        }
        default {
            stop "$change_list line $number: cannot read '$line'"
        }
    }
}

# every input of a cell on a net, every new net driven once and read
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
    }
}
dict for {name net} $created_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { lappend faults "new net $name has $drivers drivers and $loads loads" }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    stop "[llength $faults] faults in the edited database"
}
global_connect

# only the new cells are placed, every other cell stays where it is, and the fill goes back round them
set statuses {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
        dict set statuses [$inst getName] $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name inst} $statuses { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_legal 13_reset_eco

# the touched nets lose their wires and are routed again, the new bus nets on their bus's layers too
run_hook bus_layers
dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND}} { dict unset touched $name; continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# nets left without pin access lose their wires too, and the route runs again
proc route {} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
                -output_drc ${::prefix}_drc.rpt -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} { stop "detailed route: $message" }
        set names [lmap {match name} [regexp -all -inline {net\s+(\S+)} $message] { set name }]
        puts "pin access failed on [llength $names] nets: $names"
        if {![llength $names]} { stop "detailed route: $message" }
        foreach name $names {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    stop "detailed route: pin access still fails after three attempts"
}
route
set violations [route_violations ${prefix}_drc.rpt]
for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_text ${prefix}_drc.rpt]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    puts "routing [dict size $nets] nets again after $violations violations: [dict keys $nets]"
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route
    set violations [route_violations ${prefix}_drc.rpt]
}

# bus nets that the new routes left off their layers are routed again, as in the detailed route stage
for {set round 1} {$round <= $reroute_rounds && $violations == 0} {incr round} {
    set nets [off_plan_nets $plan]
    if {![llength $nets]} break
    puts "round $round: bus nets off their planned layers away from a pin: [llength $nets]"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route
    set violations [route_violations ${prefix}_drc.rpt]
}
set off_plan [llength [off_plan_nets $plan]]
if {$violations > 0} {
    write_db ${prefix}_violations.odb
    stop "the reset ECO leaves $violations violations, see ${prefix}_drc.rpt"
}
global_connect
check_supplies 13_reset_eco

# cells that moved or changed beyond the change, and nets whose wires changed though no pin of theirs did
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $added $name]} continue
    if {![dict exists $placed_before $name]} {
        lappend moved "$name is new"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $placed_before $name]} {
        lappend moved "$name was [dict get $placed_before $name]"
    }
}
foreach name $removed { dict unset placed_before $name }
dict for {name entry} $placed_before {
    if {[$block findInst $name] eq "NULL"} { lappend moved "$name is gone" }
}
if {[llength $moved]} {
    puts [join [lrange $moved 0 19] \n]
    stop "[llength $moved] cells outside the change moved, changed or went"
}
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [wire_shapes $net] ne [dict get $wires_before $name]} {
        lappend rerouted $name
    }
}

save_stage 13_reset_eco
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# the chains as they now run, traced from each scan input through buffers and inverters to its scan
# output, in the chain report's form
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}
set out [open $build_dir/reports/13_scan_chains.rpt w]
set chained 0
for {set port 0} {$port < 17} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            stop "chain $port: after [llength $flops] flops the scan path reaches [llength $next] scan inputs or outputs"
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$port\]"} { stop "chain $port ends on $item" }
            break
        }
        lappend flops $item
        if {[llength $flops] > 2000} { stop "chain $port does not end" }
        set net [[$item findITerm QN] getNet]
    }
    set clock [expr {$port == 16 ? "ring_clk" : "clk"}]
    puts $out [format "chain %2d %-8s %5d flops, first %s, last %s" $port $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chained [llength $flops]
}
puts $out "chains traced from the routed database after the reset ECO"
foreach line $joined { puts $out $line }
close $out
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { stop "the chains hold $chained of $scan_flops scan flops" }
puts [read_text $build_dir/reports/13_scan_chains.rpt]

set out [open ${prefix}_nets.rpt w]
puts $out "cells added [dict size $added]: [lsort [dict keys $added]]"
puts $out "cells removed [llength $removed]: [lsort $removed]"
puts $out "nets touched [dict size $touched]: [lsort [dict keys $touched]]"
puts $out "nets rerouted beyond them [llength $rerouted]: [lsort $rerouted]"
puts $out "long bits short of the spacing's stages, each given a repeater: [llength $short_bits]"
foreach line $short_bits { puts $out "  $line" }
close $out

# figures on extracted wires, as the other routed stages give them, and the paths through the changed nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set changed [lmap name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match clknet* $name]} continue
    string map {[ \\[ ] \\]} $name
}]
set out [open ${prefix}_paths.rpt w]
set figures {}
foreach corner {slow fast} {
    foreach delay {max min} {
        with_output_to_variable paths {
            report_checks -through [get_nets $changed] -path_delay $delay -scenes $corner -group_path_count 10 \
                -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
        }
        puts $out "through the changed nets, corner $corner, $delay\n$paths"
        set slacks [lmap {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack} $paths] { set value }]
        lappend figures changed_nets_${delay}_${corner}_ps [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]
    }
}
close $out
report_stage 13_reset_eco [list {*}$figures cells_added [dict size $added] cells_removed [llength $removed] \
    short_bits_repeated [llength $short_bits] \
    nets_touched [dict size $touched] nets_rerouted_beyond [llength $rerouted] router_violations $violations \
    bus_nets_off_plan_before $off_plan_before bus_nets_off_plan $off_plan]
