source flow/common.tcl

load_stage 7_spares
set block [ord::get_db_block]
set db [ord::get_db]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set dbu [$block getDefUnits]
run_hook repeaters

source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
set plan [read_bus_plan $bus_plan_doc]

estimate_parasitics -placement
set before_setup [last_number {report_worst_slack -max -digits 1}]

source scripts/busplan/bits.tcl

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each macro's pair, with the mouth of its channel above the halo, and the pair's fence
set pair_of [bus_pairs [expr {2 * $macro_halo + $mouth_depth}]]
set fence_of {}
dict for {macro entry} $pair_of {
    lassign $entry pair x0 x1 y
    set group [$block findGroup select_$pair]
    if {$group eq "NULL"} {
        dict set fence_of $pair [list $y "" 0 -1]
        continue
    }
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    dict set fence_of $pair [list $y $group [$fence yMin] [$fence yMax]]
}
set reach [expr {round($mouth_reach * $dbu)}]

# no chain point in the crossing above queue pair 0, which the buses' wires need
if {$repeater_keepout_height > 0} {
    set ::bus_keepout [list [bus_crossing_box 0 $repeater_keepout_height]]
}

# nor in a select fence, from which the legalizer would push the chains' cells into lines at its edges;
# they stand north of it instead, a net's cells at one of several heights so that they spread over rows
if {$repeater_fence_lift > 0} {
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} continue
        set box [lindex [[$group getRegion] getBoundaries] 0]
        lappend ::bus_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the mouth of a pair at a given x, and its fence's group where the mouth lies in the fence
proc mouth {pair x} {
    lassign [dict get $::fence_of $pair] y group fence_y0 fence_y1
    list [list $x $y] [expr {$y >= $fence_y0 && $y <= $fence_y1 ? $group : ""}]
}

proc place_buffer {master name x y group} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {$group ne ""} { $group addInst $buffer }
    return $buffer
}

# a net that reaches the macro pins of several pairs, an address or enable, takes a buffer at the mouth
# of each pair for that pair's pins, so that its trunk runs in the band and not along the row
set row_buffer_master [$db findMaster $row_buffer_cell]
set row_buffers 0
set shared_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set by_pair {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set name [[$iterm getInst] getName]
        if {[dict exists $pair_of $name]} { dict lappend by_pair [lindex [dict get $pair_of $name] 0] $iterm }
    }
    if {[dict size $by_pair] < 2 || $driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    incr shared_nets
    dict for {pair pins} $by_pair {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex [centre [$pin getBBox]] 0 }]] / double([llength $pins]))}]
        lassign [mouth $pair $x] point group
        set name row_buffer_$row_buffers
        set buffer [place_buffer $row_buffer_master $name {*}$point $group]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach pin $pins {
            $pin disconnect
            $pin connect $output
        }
        incr row_buffers
    }
}
puts "row buffers: $row_buffers on $shared_nets nets that reach the macros of several pairs"

# a chain of repeaters from the driver towards the farthest load, every spacing or less, east-west runs
# counted at the ratio of the two spacings; each load then hangs on the nearest point of the chain, and
# repeaters that serve none go. A macro pin whose loads lie beyond its pair's fence takes its first
# repeater at the mouth of the channel, inside the fence, so that its wire climbs out of the row there.
set count 0
set mouths 0
set summary {}
dict for {bus entry} [dict get $plan buses] {
    set cell [dict get $entry repeater_cell]
    set spacing [expr {round([dict get $entry repeater_spacing] * $dbu)}]
    set weight [expr {[dict get $entry repeater_spacing] / [dict get $entry repeater_spacing_ew]}]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { stop "$bus: no cell $cell" }
    set inserted 0
    set at_mouth 0
    set nets 0
    set lengths {}
    bus_forget
    foreach net [bus_bit_nets $bus] {
        if {[llength [$net getBTerms]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set origin [centre [$driver getBBox]]

        # the write pins of a pair that the driver reaches from beyond the pair take a repeater at its mouth
        if {[llength $mouth_write_pins]} {
            set by_pair {}
            foreach load $loads {
                set name [[$load getInst] getName]
                if {[dict exists $pair_of $name]} { dict lappend by_pair [lindex [dict get $pair_of $name] 0] $load }
            }
            dict for {pair pins} $by_pair {
                lassign [dict get $pair_of [[[lindex $pins 0] getInst] getName]] pair x0 x1
                if {[lindex [split $pair _] 0] ni $mouth_write_pins} continue
                if {[lindex $origin 0] >= $x0 - $reach && [lindex $origin 0] <= $x1 + $reach} continue
                set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex [centre [$pin getBBox]] 0 }]] / double([llength $pins]))}]
                lassign [mouth $pair $x] point group
                set name bus_repeater_$count
                set repeater [place_buffer $master $name {*}$point $group]
                set output [odb::dbNet_create $block ${name}_net]
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $output
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $output
                }
                set loads [concat [lmap load $loads { expr {$load in $pins ? [continue] : $load} }] [list [$repeater findITerm A]]]
                incr count
                incr inserted
                incr at_mouth
            }
        }

        set points [lmap load $loads { centre [$load getBBox] }]
        set macro [[$driver getInst] getName]
        set always [expr {[dict exists $pair_of $macro] && [lindex [split [lindex [dict get $pair_of $macro] 0] _] 0] in $mouth_always}]
        set mouth [bus_mouth $pair_of $macro $origin $points $reach $always]
        set group ""
        if {$mouth ne ""} { lassign [mouth [lindex [dict get $pair_of $macro] 0] [lindex $origin 0]] mouth group }
        set ::bus_lift [expr {round(($nets % $repeater_fence_levels) * $repeater_fence_lift * $dbu)}]
        set order [dict get $entry repeater_order]
        if {$write_chains_east_west && [bus_far_is_macro $origin $loads $points $weight]} { set order east-west }
        lassign [bus_chain $origin $points $spacing $weight $mouth $order] last far longest chain served
        dict incr lengths [expr {min(int($longest / $dbu / 25) * 25, 250)}]
        if {$last < 1} continue
        set feed $net
        for {set point 1} {$point <= $last} {incr point} {
            set name bus_repeater_$count
            set at_first [expr {$point == 1 && $mouth ne ""}]
            set repeater [place_buffer $master $name {*}[lindex $chain $point] [expr {$at_first ? $group : ""}]]
            set output [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $feed
            [$repeater findITerm Y] connect $output
            if {$at_first} { incr at_mouth }
            foreach load $loads link $served {
                if {$link == $point} {
                    $load disconnect
                    $load connect $output
                }
            }
            set feed $output
            incr count
            incr inserted
        }
        incr nets
    }
    incr mouths $at_mouth
    dict set summary $bus [list $nets $inserted $at_mouth]
    puts [format "repeaters: %-26s %5d %s on %d nets, %d at a channel's mouth" $bus $inserted $cell $nets $at_mouth]
    puts "own nets by longest driver-to-load distance, in 25 um steps: [lsort -integer -stride 2 $lengths]"
}

# the repeaters are the plan's, so later repair may neither size nor remove them
set repeaters [get_cells -quiet {bus_repeater_* row_buffer_*}]
if {[llength $repeaters]} { set_dont_touch $repeaters }

global_connect
detailed_placement
optimize_mirroring

# the planned cells stay where the stage put them, since later repair places the design again
foreach inst [$block getInsts] {
    if {[regexp {^(bus_repeater|row_buffer)_\d+$} [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_legal 7_repeaters
check_constraints 7_repeaters
check_supplies 7_repeaters

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $build_dir/reports/7_repeaters_setup.rpt
set out [open $build_dir/reports/7_repeaters_summary.rpt w]
puts $out [format "%-34s %s" setup_wns_before_repeaters_ps $before_setup]
puts $out [format "%-34s %s" setup_wns_ps [last_number {report_worst_slack -max -digits 1}]]
puts $out [format "%-34s %s" repeaters $count]
puts $out [format "%-34s %s" repeaters_at_mouths $mouths]
puts $out [format "%-34s %s" row_buffers $row_buffers]
dict for {bus figures} $summary {
    puts $out [format "%-34s %s" "repeaters_[string map {" " _ "-" _} $bus]" [lindex $figures 1]]
}
close $out
puts [read_text $build_dir/reports/7_repeaters_summary.rpt]
save_stage 7_repeaters
write_verilog $build_dir/7_repeaters.v
