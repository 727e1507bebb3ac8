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

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a point on the route from a to b, north-south first as the plan routes the long buses
proc along {a b fraction} {
    lassign $a ax ay
    lassign $b bx by
    set vertical [expr {abs($by - $ay)}]
    set total [expr {$vertical + abs($bx - $ax)}]
    set walked [expr {$fraction * $total}]
    if {$walked <= $vertical} {
        return [list $ax [expr {round($ay + ($by > $ay ? 1 : -1) * $walked)}]]
    }
    return [list [expr {round($ax + ($bx > $ax ? 1 : -1) * ($walked - $vertical))}] $by]
}

# a chain of repeaters from the driver towards the farthest load, every spacing or less;
# each load then hangs on the nearest point of the chain, and repeaters that serve none go
set count 0
set summary {}
dict for {bus entry} [dict get $plan buses] {
    set cell [dict get $entry repeater_cell]
    set spacing [expr {round([dict get $entry repeater_spacing] * $dbu)}]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { stop "$bus: no cell $cell" }
    set inserted 0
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
        set far ""
        set longest 0
        foreach load $loads {
            set length [distance $origin [centre [$load getBBox]]]
            if {$length > $longest} {
                set longest $length
                set far [centre [$load getBBox]]
            }
        }
        dict incr lengths [expr {min(int($longest / $dbu / 25) * 25, 250)}]
        set stages [expr {int(ceil(double($longest) / $spacing)) - 1}]
        if {$stages < 1} continue
        set points [list $origin]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            lappend points [along $origin $far [expr {double($stage) / ($stages + 1)}]]
        }
        set served {}
        foreach load $loads {
            set best 0
            set where [centre [$load getBBox]]
            for {set point 1} {$point < [llength $points]} {incr point} {
                if {[distance $where [lindex $points $point]] < [distance $where [lindex $points $best]]} { set best $point }
            }
            dict lappend served $best $load
        }
        set last 0
        dict for {point group} $served { if {$point > $last} { set last $point } }
        set feed $net
        for {set point 1} {$point <= $last} {incr point} {
            set name bus_repeater_$count
            set repeater [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $feed
            [$repeater findITerm Y] connect $output
            lassign [lindex $points $point] x y
            $repeater setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $repeater setPlacementStatus PLACED
            if {[dict exists $served $point]} {
                foreach load [dict get $served $point] {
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
    dict set summary $bus [list $nets $inserted]
    puts [format "repeaters: %-26s %5d %s on %d nets" $bus $inserted $cell $nets]
    puts "own nets by longest driver-to-load distance, in 25 um steps: [lsort -integer -stride 2 $lengths]"
}

# the repeaters are the plan's, so later repair may neither size nor remove them
set repeaters [get_cells -quiet bus_repeater_*]
if {[llength $repeaters]} { set_dont_touch $repeaters }

global_connect
detailed_placement
optimize_mirroring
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
dict for {bus figures} $summary {
    puts $out [format "%-34s %s" "repeaters_[string map {" " _ "-" _} $bus]" [lindex $figures 1]]
}
close $out
puts [read_text $build_dir/reports/7_repeaters_summary.rpt]
save_stage 7_repeaters
write_verilog $build_dir/7_repeaters.v
