source flow/common.tcl

load_tree_stage 9_global_route
set block [ord::get_db_block]
set prefix $build_dir/reports/10_detail_route
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc ${prefix}_drc.rpt -verbose 1
set before_repair [llength [$block getInsts]]
run_hook detail_route
global_connect
set violations [route_violations ${prefix}_drc.rpt]

# a few markers that the router leaves at the register files' tightly packed pins clear when
# the signal nets involved lose their wires and are routed again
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
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc ${prefix}_drc.rpt -verbose 1
    set violations [route_violations ${prefix}_drc.rpt]
}

# each plain round routes the bus nets that left their layers again, and leaves about a third
# of them off (86, 24, 10, 6, 2 and 2 on the compact layout); where a plain round gains nothing,
# the next one takes the neighbours' wires too, so that the router finds room for the jog on the
# planned layers, and plain rounds follow it, since a neighbour round often moves a few other
# bus nets off (1 to 11 on layout P6)
source flow/bus_reroute.tcl
set plan [read_bus_plan $bus_plan_doc]
set previous ""
set widened 0
for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set nets [off_plan_nets $plan]
    set count [llength $nets]
    if {!$count || $violations > 0} break
    set widen [expr {!$widened && $previous ne "" && $count >= $previous}]
    if {$widen} {
        set neighbours [nets_near $::off_plan_boxes [expr {round($reroute_margin * [$block getDefUnits])}]]
        puts "round $round: bus nets off their layers: $count, routed again with [llength $neighbours] nets around them"
        set nets [lsort -unique [concat $nets $neighbours]]
    } else {
        puts "round $round: bus nets off their planned layers away from a pin: $count"
    }
    set previous $count
    set widened $widen
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc ${prefix}_drc.rpt -verbose 1
    set violations [route_violations ${prefix}_drc.rpt]
}
set off_plan [llength [off_plan_nets $plan]]

# the technology LEF states no antenna rules, so on this kit the check has nothing to find
with_output_to_variable antennas { check_antennas -report_file ${prefix}_antennas.rpt }
puts $antennas
if {![regexp {Found (\d+) net violations} $antennas -> antenna_nets]} {
    stop "check_antennas printed no count"
}
if {$antenna_nets > 0} {
    stop "$antenna_nets nets break the antenna rules, see ${prefix}_antennas.rpt"
}
if {$violations > 0} {
    write_db ${prefix}_violations.odb
    stop "the detailed route leaves $violations violations, see ${prefix}_drc.rpt"
}
check_legal 10_detail_route
check_supplies 10_detail_route
save_stage 10_detail_route

# figures on extracted wires, once the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 10_detail_route [list router_violations $violations antenna_nets $antenna_nets bus_nets_off_plan $off_plan \
    routed_repair_cells [expr {[llength [$block getInsts]] - $before_repair}]]
