source flow/common.tcl

read_corner_libraries {slow fast}
read_db $build_dir/7_repeaters.odb
read_checked_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $delay_cells
set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are priced on the layer they take, not at the platform's 51 ohm/um
set_wire_rc -clock -layer $clock_wire_layer

# a buffer beside every port pin, scan_en freed from its case analysis so that it gets one too
# every input counts from the mean clock arrival with no hold margin, so inputs take a delay cell
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# inputs that reach clock gate enables take a plain buffer instead, since the tree clocks those gates
# over 110 ps ahead of the registers; hold repair then adds delay only where one of their paths needs it
foreach port [get_ports $gate_enable_inputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [$db findMaster $input_port_buffer]} {
            replace_cell [get_cells [[$iterm getInst] getName]] $gate_enable_input_buffer
        }
    }
}

# the buffers start halfway to the cells that they serve, at most a few microns in from their
# pins, since 2,000 of them packed into the rows under the north pins overflow the routing there
set reach [expr {round($port_buffer_reach * [$block getDefUnits])}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[[$buffer getMaster] getName] ni [list $input_port_buffer $gate_enable_input_buffer $output_port_buffer]} continue
    set inner [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
    set served [lsearch -all -inline -not -exact [[$inner getNet] getITerms] $inner]
    if {![llength $served]} continue
    set target_x 0
    set target_y 0
    foreach iterm $served {
        lassign [[$iterm getInst] getLocation] x y
        incr target_x [expr {$x / [llength $served]}]
        incr target_y [expr {$y / [llength $served]}]
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step_x [expr {($target_x - $pin_x) / 2}]
    set step_y [expr {($target_y - $pin_y) / 2}]
    set length [expr {abs($step_x) + abs($step_y)}]
    if {$length > $reach} {
        set step_x [expr {$step_x * $reach / $length}]
        set step_y [expr {$step_y * $reach / $length}]
    }
    $buffer setLocation [expr {round($pin_x + $step_x)}] [expr {round($pin_y + $step_y)}]
}
detailed_placement

# the register files' clock gates stay off the tree while it is built, since the builder would give
# the 16 macros a tree of their own, clocked well ahead of the registers around them
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [llength [$net getITerms]] != 2} { stop "[$inst getName]/$pin is not driven by a clock gate of its own" }
        set clock_pin [$gate findITerm CLK]
        if {[[$clock_pin getNet] getName] ne "clk"} { stop "[$gate getName] is not on clk" }
        $clock_pin disconnect
        dict lappend macro_gates $inst [list $gate [$inst findITerm $pin]]
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers
run_hook cts

# the spare flops are kept from repair only now, since a dont_touch flop stops the tree builder
set_dont_touch [get_cells spare_i*_flop_*]

# leaf buffers of the core tree: reached from clk through tree buffers alone, they drive register clock pins
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $cts_buffers} continue
            set output [[$inst findITerm Y] getNet]
            lappend next $output
            foreach load [$output getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm SI] ne "NULL"} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    set nets $next
}

# each register file's two gates hang on the net that feeds the leaf buffer nearest its clock pins,
# beside the pins, so that a gate takes the place of a leaf buffer; a macro clock pin loads its gate
# with 25 fF, which the RTL's ICGx2 drives in about 76 ps at the slow corner, and clocked the macros
# about 30 ps after the buffers of release 2.1 did, so each gate is swapped for ICGx5 (about 49 ps)
if {![llength $leaves]} { stop "the clk tree has no leaf buffers" }
dict for {inst gates} $macro_gates {
    set box [[lindex $gates 0 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach entry $gates {
        lassign $entry gate pin
        replace_cell [get_cells [$gate getName]] $macro_gate_cell
        set box [$pin getBBox]
        [$gate findITerm CLK] connect $feed
        $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setPlacementStatus PLACED
    }
    puts [format "%s gates on %s, beside leaf %s at %.1f um" [$inst getName] [$feed getName] [$nearest getName] [expr {double($best) / [$block getDefUnits]}]]
}

# the flop or port behind a pin, through buffers and inverters
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}

# chains as stitched at placement
set heads {}
set successor {}
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr scan_flops
    set source [source_of $scan_input]
    if {[string match scan_in* $source]} {
        dict set heads $source $inst
    } elseif {$source ne ""} {
        dict set successor $source $inst
    } else {
        stop "the scan input of [$inst getName] has no source"
    }
}
set chains {}
set chained 0
foreach port [lsort -dictionary [dict keys $heads]] {
    set order [list [dict get $heads $port]]
    while {[dict exists $successor [lindex $order end]]} {
        lappend order [dict get $successor [lindex $order end]]
    }
    dict set chains $port $order
    incr chained [llength $order]
}
if {[dict size $chains] != 17 || $chained != $scan_flops} {
    stop "[dict size $chains] chains hold $chained of $scan_flops scan flops"
}

proc link_length {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    expr {abs($from_x - $to_x) + abs($from_y - $to_y)}
}
proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

# each chain again, leaf by leaf, since a shift link between two leaves fails hold by their skew;
# a chain keeps its flops, its first and last flop, and each flop that feeds the next one's D
# (synchronizer stages among them) stays straight ahead of it
set dbu [$block getDefUnits]
set report [open $build_dir/reports/8_scan_chains.rpt w]
set relinked 0
set freed {}
dict for {port order} $chains {
    set units {}
    set unit [list [lindex $order 0]]
    foreach inst [lrange $order 1 end] {
        if {[source_of [$inst findITerm D]] eq [lindex $unit end]} {
            lappend unit $inst
        } else {
            lappend units $unit
            set unit [list $inst]
        }
    }
    lappend units $unit
    set first [lindex $units 0]
    set last [lindex $units end]
    set groups {}
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [leaf_of [lindex $unit 0]] $unit
    }
    set new_order $first
    dict for {leaf members} $groups {
        foreach unit $members { lappend new_order {*}$unit }
    }
    if {[llength $units] > 1} { lappend new_order {*}$last }

    set before_length 0
    set after_length 0
    set before_crossings 0
    set after_crossings 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set before_length [expr {$before_length + [link_length [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
        set after_length [expr {$after_length + [link_length [lindex $new_order [expr {$i - 1}]] [lindex $new_order $i]]}]
        if {[leaf_of [lindex $order [expr {$i - 1}]]] ne [leaf_of [lindex $order $i]]} { incr before_crossings }
        if {[leaf_of [lindex $new_order [expr {$i - 1}]]] ne [leaf_of [lindex $new_order $i]]} { incr after_crossings }
    }

    for {set i 1} {$i < [llength $new_order]} {incr i} {
        set previous [lindex $new_order [expr {$i - 1}]]
        set inst [lindex $new_order $i]
        set scan_input [$inst findITerm SI]
        if {[[$scan_input getNet] getName] eq [[[$previous findITerm QN] getNet] getName]} continue
        lappend freed [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm QN] getNet]
        incr relinked
    }
    puts $report [format "%-13s %4d flops, leaf crossings %4d before and %4d after, length %6.0f um before and %6.0f um after" \
        $port [llength $order] $before_crossings $after_crossings [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
}
close $report
puts [read_text $build_dir/reports/8_scan_chains.rpt]

# buffers that only led a moved shift link go
foreach net $freed {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
puts "$relinked shift links moved"

global_connect
detailed_placement

# port budgets now count from the mean clock arrival of the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $sdc_func
estimate_parasitics -placement

# limits and setup at the slow corner, then hold at both with a margin for the routed wires
set before [llength [$block getInsts]]
repair_limits
set slvt [assign_slvt 8_cts]
repair_timing -setup -setup_margin $setup_margin
set after_setup [llength [$block getInsts]]
hold_repair
set hold_cells [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
global_connect
check_legal 8_cts
check_supplies 8_cts

report_clock_tree 8_cts
report_stage 8_cts [list design_and_setup_cells [expr {$after_setup - $before}] hold_cells $hold_cells {*}$slvt]
save_stage 8_cts
