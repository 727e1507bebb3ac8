source flow/common.tcl

load_tree_stage 11_fill
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set prefix $build_dir/reports/12_repeater_eco
lassign [split $signal_layers -] bottom_layer top_layer

source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
source scripts/busplan/bits.tcl
source flow/bus_reroute.tcl
set plan [read_bus_plan $bus_plan_doc]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# worst transition at a net's loads on the extracted wires
proc load_slews {net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        set worst 0.0
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
        lappend slews $iterm $worst
    }
    return $slews
}

# worst hold slack at the fast corner, and the ends under the routed margin with their pins and slacks, in ps
proc fast_hold {} {
    set worst ""
    foreach end [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::format_time [$end slack] 1]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set ends {}
    foreach end [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::routed_hold_margin] {
        set slack [sta::format_time [$end slack] 1]
        if {$slack < $::routed_hold_margin} { dict set ends [get_full_name [$end pin]] [list [$end pin] $slack] }
    }
    list $worst $ends
}

proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] $net }
    }
}

# pieces of the planned repeaters that end over the bound, on the filled and repaired layout's wires as
# the bus plan check extracts them (flow/extract.tcl), since the repair on extracted wires reroutes some
read_spef $build_dir/11_fill.spef
set long {}
dict for {bus entry} [dict get $plan buses] {
    set cell [dict get $entry repeater_cell]
    bus_forget
    foreach net [bus_bit_nets $bus] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $cell} continue
        set slews [load_slews $net]
        set worst [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
        if {$worst > $eco_transition_ps} { lappend long [list $bus $net $driver $slews $worst] }
    }
}
puts "repeater pieces over $eco_transition_ps ps: [llength $long]"

# register-file clock pins that arrive further from the registers' mean than the bound, late arrivals at
# the slow corner on the same wires; the tree buffer that feeds their gates takes a stronger cell, since
# moving a gate one buffer up the tree clocked its file so early that read paths missed hold
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set clock_mean [expr {$total / $count}]
set late_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set offset [expr {[get_property [get_pins "[$inst getName]/$name"] arrival_max_rise] - $clock_mean}]
        if {abs($offset) <= $eco_macro_clock_ps} continue
        foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend late_gates [list [$iterm getInst] $offset [$inst getName]/$name] }
        }
    }
}
puts "register-file clock pins over $eco_macro_clock_ps ps from the mean of $count registers: [llength $late_gates]"

# a new repeater stands neither in the crossing above queue pair 0 nor in a select fence, as the stage's chains
if {$repeater_keepout_height > 0} {
    set ::bus_keepout [list [bus_crossing_box 0 $repeater_keepout_height]]
}
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend ::bus_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# hold before the edits
lassign [fast_hold] hold_before ends_before

# the incremental router learns of changed nets through the database, so it starts before the edits
run_hook bus_layers
set_routing_adjustments
global_route -start_incremental

set out [open ${prefix}_clocks.rpt w]
puts $out [format "registers' mean late arrival %.1f ps over %d clock pins" $clock_mean $count]
set touched {}
set resized {}
foreach entry $late_gates {
    lassign $entry gate offset pin
    set feed [[$gate findITerm CLK] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} { stop "$pin: the gate [$gate getName] has no buffer above it" }
    puts $out [format "%-36s %+6.1f ps, gate %s on %s, driven by %s (%s)" $pin $offset [$gate getName] [$feed getName] \
        [$driver getName] [[$driver getMaster] getName]]
    if {[[$driver getMaster] getName] eq $eco_clock_buffer || [dict exists $resized [$driver getName]]} continue
    dict set resized [$driver getName] $driver
}
dict for {name driver} $resized {
    $driver swapMaster [$db findMaster $eco_clock_buffer]
    touch_nets $driver
    puts $out "$name takes $eco_clock_buffer"
}
close $out

# each such piece takes one more repeater of its cell halfway to its slowest load, and the loads nearer
# to that point than to the driver move onto it
set added {}
set out [open ${prefix}_pieces.rpt w]
foreach entry $long {
    lassign $entry bus net driver slews worst
    set master [[$driver getInst] getMaster]
    set origin [centre [$driver getBBox]]
    set slowest [lindex [lsort -stride 2 -index 1 -real -decreasing $slews] 0]
    set order [dict get $plan buses $bus repeater_order]
    set far [centre [$slowest getBBox]]
    set point [bus_along $origin $far 0.5 1.0 $order]
    set point [bus_clear $point [expr {$order eq "east-west" ? [lindex $point 0] != [lindex $far 0] : [lindex $point 1] == [lindex $far 1]}]]
    set name bus_repeater_eco_[llength $added]
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    set moved 0
    foreach {iterm slew} $slews {
        set where [centre [$iterm getBBox]]
        if {[bus_distance $where $point] < [bus_distance $where $origin]} {
            $iterm disconnect
            $iterm connect $output
            incr moved
        }
    }
    lappend added $repeater
    dict set touched [$net getName] $net
    dict set touched [$output getName] $output
    puts $out [format "%-16s %-28s %6.1f ps, %s at %.1f %.1f takes %d loads" $bus [$net getName] $worst $name \
        [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $moved]
}
close $out
if {[llength $added]} { set_dont_touch [get_cells bus_repeater_eco_*] }

# hold is timed on the filled layout's extracted wires before the reroute, since the stage's own extraction
# reads otherwise than the check's and sign-off's; a resized buffer keeps its nets' wires, and only the nets
# whose pins changed take estimates
lassign [fast_hold] hold_edited ends_edited
set lost {}
dict for {name entry} $ends_edited {
    if {![dict exists $ends_before $name] || [lindex $entry 1] < [lindex [dict get $ends_before $name] 1]} {
        dict set lost $name $entry
    }
}
puts "hold at the fast corner: $hold_before ps before the edits, $hold_edited ps after them, [dict size $lost] ends lost to them"

# ends under the margin take hold cells and the resize stays, since the register-file clock pins need it
# for the clock check's window and the links that it speeds up, such as scan shifts, have setup slack to spare
set moving [concat $added [dict values $resized]]
if {[llength $moving] || $hold_edited < $routed_hold_margin} { remove_fillers }
set repaired {}
if {$hold_edited < $routed_hold_margin} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    # the flow's hold repair, with every existing cell held where it stands on the routed layout; without
    # -hold_missed_only it also pads ends that meet the margin, which took 688 cells for 18 failing ends
    repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $hold_setup_guard -hold_missed_only \
        -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        lappend repaired $inst
        touch_nets $inst
    }
    set moving [concat $moving $repaired]
}

# only the new and changed cells are placed, every other cell stays where it is, and the fill goes back round them
set statuses {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
        dict set statuses [$inst getName] $inst
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $moving]} { detailed_placement }
dict for {name inst} $statuses { $inst setPlacementStatus PLACED }
foreach inst $added { $inst setPlacementStatus FIRM }
if {[llength $moving]} { filler_placement $fill_cells }
global_connect
check_legal 12_repeater_eco

set hold_after [lindex [fast_hold] 0]
set out [open ${prefix}_hold_ends.rpt w]
puts $out [format "hold at the fast corner %s ps before the edits, %s ps after them, %s ps after %d repair cells" \
    $hold_before $hold_edited $hold_after [llength $repaired]]
dict for {name entry} $lost {
    lassign $entry pin slack
    set end [lindex [sta::find_timing_paths -path_delay min -scenes fast -to $pin -endpoint_path_count 1] 0]
    puts $out [format "%-60s %6.1f ps after the edits, %s ps after the repair" $name $slack \
        [expr {$end eq "" ? "-" : [sta::format_time [$end slack] 1]}]]
}
close $out
set figures [list pieces_over_bound [llength $long] repeaters_added [llength $added] \
    late_register_file_clock_pins [llength $late_gates] tree_buffers_resized [dict size $resized] \
    hold_fast_before_ps $hold_before hold_fast_after_edits_ps $hold_edited hold_ends_lost [dict size $lost] \
    hold_repair_cells [llength $repaired] hold_fast_after_repair_ps $hold_after]
if {$hold_after < $routed_hold_margin} {
    write_db ${prefix}_hold.odb
    report_stage 12_repeater_eco $figures
    stop "hold at the fast corner is $hold_after ps after the repair, under the routed margin of $routed_hold_margin ps, see ${prefix}_hold_ends.rpt"
}

# the touched nets lose their wires and are routed again, the new ones on their bus's layers too
run_hook bus_layers
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc ${prefix}_drc.rpt -verbose 1
set violations [route_violations ${prefix}_drc.rpt]
for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_text ${prefix}_drc.rpt]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc ${prefix}_drc.rpt -verbose 1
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
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc ${prefix}_drc.rpt -verbose 1
    set violations [route_violations ${prefix}_drc.rpt]
}
set off_plan [llength [off_plan_nets $plan]]
if {$violations > 0} {
    write_db ${prefix}_violations.odb
    stop "the repeater ECO leaves $violations violations, see ${prefix}_drc.rpt"
}
check_supplies 12_repeater_eco
save_stage 12_repeater_eco

# figures on extracted wires, once the database is written, as the detailed route stage gives them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 12_repeater_eco [list {*}$figures router_violations $violations bus_nets_off_plan $off_plan]
