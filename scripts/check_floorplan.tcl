source flow/settings.tcl

set def $::env(CHECK_DEF)
set max_utilization 0.70
set failures {}
set passed 0
proc judge {ok message} {
    if {$ok} {
        incr ::passed
    } else {
        lappend ::failures $message
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# a bad case turns the given macros over, or back upright
if {[info exists ::env(CHECK_TURN)]} {
    foreach name [regexp -all -inline {\S+} $::env(CHECK_TURN)] {
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
    }
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# the DEF states no core, and the rows' extent, which the reader takes for it, ends above a macro row that
# stands on the south edge, so the core is the die less its margin and every row must lie inside it
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set rows_box [$block getCoreArea]
judge [expr {[$rows_box xMin] >= [$core xMin] && [$rows_box yMin] >= [$core yMin] && [$rows_box xMax] <= [$core xMax] && [$rows_box yMax] <= [$core yMax]}] \
    "rows reach outside the core, [um [$rows_box xMin]] [um [$rows_box yMin]] [um [$rows_box xMax]] [um [$rows_box yMax]]"

# signals up to M7 and the grid's pins on M9
judge [expr {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
    "flow settings route signals above M7: $signal_layers, clocks $clock_layers"
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]

# outline and utilization of cells and macros
set core_width [um [$core dx]]
set core_height [um [$core dy]]
judge [expr {abs($core_width / $core_height - $aspect_ratio) < 0.02}] [format "core is %.1f x %.1f um, not %.1f:1" $core_width $core_height $aspect_ratio]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set target $::utilization
set utilization [expr {$used / ($core_width * $core_height)}]
judge [expr {$utilization >= $target - 0.01 && $utilization <= $max_utilization}] \
    [format "utilization %.1f %% lies outside %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $max_utilization}]]

# macros of the turned pairs in R180 or MX and the others in MY or R0, inside the core, with no row and no cell within the halo
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 expected"
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set turned [expr {[string match u_pool* $name] ? "pool" in $turned_pairs : "queue" in $turned_pairs}]
    judge [expr {[$macro getOrient] in [expr {$turned ? {R180 MX} : {MY R0}}]}] "$name is turned [$macro getOrient]"
    judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies outside the core"
    set low_x [expr {[$box xMin] - $halo}]
    set low_y [expr {[$box yMin] - $halo}]
    set high_x [expr {[$box xMax] + $halo}]
    set high_y [expr {[$box yMax] + $halo}]
    set rows_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $high_x && [$row_box xMax] > $low_x && [$row_box yMin] < $high_y && [$row_box yMax] > $low_y} { incr rows_inside }
    }
    judge [expr {$rows_inside == 0}] "$rows_inside rows reach into the halo of $name"
    set cells_inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $high_x && [$cell_box xMax] > $low_x && [$cell_box yMin] < $high_y && [$cell_box yMax] > $low_y} { incr cells_inside }
    }
    judge [expr {$cells_inside == 0}] "$cells_inside cells sit within the halo of $name"
}

# facing pairs, a mirrored macro on the left (R180 or MY), its partner across the channel at the same height
foreach macro $macros {
    if {[$macro getOrient] ni {R180 MY}} continue
    set partner_orient [expr {[$macro getOrient] eq "R180" ? "MX" : "R0"}]
    set box [$macro getBBox]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq $partner_orient && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] \
            && [$other_box xMin] - [$box xMax] <= round(($macro_channel + 0.5) * $dbu)} { set partner $other }
    }
    judge [expr {$partner ne ""}] "[$macro getName] has no partner facing it across a channel"
}

# one macro row on the south edge, pool pairs west and queue pairs east of them under the flit pins
set pool_top 0
set pool_east 0
set queue_west [$core xMax]
set queue_east [$core xMin]
foreach macro $macros {
    set box [$macro getBBox]
    judge [expr {[$box yMin] - [$core yMin] < round($macro_halo * $dbu)}] "[$macro getName] is not on the south edge"
    if {[string match u_pool* [$macro getName]]} {
        set pool_east [expr {max($pool_east, [$box xMax])}]
    } elseif {[string match u_q* [$macro getName]]} {
        set queue_west [expr {min($queue_west, [$box xMin])}]
        set queue_east [expr {max($queue_east, [$box xMax])}]
    } else {
        judge 0 "[$macro getName] belongs to neither the pool nor a queue"
    }
}
judge [expr {$queue_west > $pool_east}] "the queue macros are not east of the pool row"

# pins, wide interfaces north in the controller's order, the rest west from north to south, none south or east
set bits {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                judge [expr {[[$box getTechLayer] getName] eq "M9"}] "supply pin $name has a shape on [[$box getTechLayer] getName]"
                incr supply_pins
            }
        }
        continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    dict lappend bits $base [list [expr {$index eq "" ? 0 : $index}] $bterm]
}
judge [expr {$supply_pins > 0}] "the grid has no supply pins"
set missing {}
proc ordered {args} {
    set terms {}
    foreach base $args {
        if {![dict exists $::bits $base]} {
            lappend ::missing $base
            continue
        }
        lappend terms {*}[lmap entry [lsort -integer -index 0 [dict get $::bits $base]] { lindex $entry 1 }]
    }
    return $terms
}
set north {}
foreach channel {0 1 2 3} {
    lappend north {*}[ordered req${channel}_valid req${channel}_ready req${channel}_hdr req${channel}_data]
}
lappend north {*}[ordered crd_req crd_rwd crd_ready flit_valid flit_ready flit_data flit_fmt]
set west [ordered clk ring_clk rst_n ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data ring_node_id scan_en scan_in scan_out]

proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName] \
        [[$box getTechLayer] getRoutingLevel]
}
proc check_edge {terms edge layers} {
    set last ""
    set out_of_order 0
    foreach bterm $terms {
        set place [pin_place $bterm]
        if {$place eq ""} {
            judge 0 "[$bterm getName] has no single pin"
            continue
        }
        lassign $place x y layer level
        set on_edge [expr {$edge eq "north" ? $y >= [$::die yMax] - round(0.5 * $::dbu) : $x <= [$::die xMin] + round(0.5 * $::dbu)}]
        judge $on_edge "[$bterm getName] is not on the $edge edge"
        judge [expr {$layer in $layers && $level <= $::top_routing}] "[$bterm getName] is on $layer"
        set along [expr {$edge eq "north" ? $x : -$y}]
        if {$last ne "" && $along <= $last} { incr out_of_order }
        set last $along
    }
    judge [expr {$out_of_order == 0}] "$out_of_order pins on the $edge edge are out of order"
}
judge [expr {[llength $missing] == 0}] "[llength $missing] ports are missing: $missing"
check_edge $north north $north_layers
check_edge $west west [list $west_layer]
set placed_pins [llength [concat $north $west]]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
judge [expr {$placed_pins == $signal_ports}] "$signal_ports signal ports, but [llength $north] north and [llength $west] west"

# the flit pins stand over the queue pairs
set flit_valid [$block findBTerm flit_valid]
set flit_west [expr {$flit_valid eq "NULL" ? "" : [lindex [pin_place $flit_valid] 0]}]
set flit_east ""
if {[dict exists $bits flit_fmt]} {
    set flit_east [lindex [pin_place [lindex [lsort -integer -index 0 [dict get $bits flit_fmt]] end 1]] 0]
}
judge [expr {$flit_west ne "" && $flit_east ne "" && $flit_west >= $queue_west && $flit_east <= $queue_east}] "the flit pins do not stand over the queue pairs"

# no signal wire above M7
set high_wires 0
set decoder [odb::dbWireDecoder]
set segment_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code ni $segment_codes} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_routing} { incr high_wires }
    }
}
judge [expr {$high_wires == 0}] "$high_wires signal wire shapes lie above $top_signal_layer"

# scan chains once stitched, every scan flop in one chain, chains 0 to 15 on clk and 16 on ring_clk
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} { set next [$input getNet] }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
}
# a net and those that it reaches through buffers and inverters, which the routed design adds at the
# scan ports and for hold
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}
# the spare flops are tied off and must stay on no chain
set scan_flops {}
set spare_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    dict set scan_flops [$inst getName] 0
    if {[regexp {^spare_i\d+_flop_\d+$} [$inst getName]]} {
        lappend spare_flops [$inst getName]
        continue
    }
    if {[$scan_input getNet] ne "NULL"} { incr stitched }
}
if {$stitched} {
    set lengths {}
    for {set chain 0} {$chain < 17} {incr chain} {
        set domain [expr {$chain < 16 ? "clk" : "ring_clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set mixed 0
        while {$length <= [dict size $scan_flops]} {
            set next "NULL"
            foreach reached [buffered_nets $net] {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] ne "SI"} continue
                    set inst [$iterm getInst]
                    dict incr scan_flops [$inst getName]
                    if {[clock_root [[$inst findITerm CLK] getNet]] ne $domain} { incr mixed }
                    set next [[$inst findITerm QN] getNet]
                    incr length
                }
            }
            if {$next eq "NULL"} break
            set net $next
        }
        set ends {}
        foreach reached [buffered_nets $net] {
            lappend ends {*}[lmap bterm [$reached getBTerms] { $bterm getName }]
        }
        judge [expr {"scan_out\[$chain\]" in $ends}] "chain $chain does not end at scan_out\[$chain\]"
        judge [expr {$mixed == 0}] "chain $chain holds $mixed flops that are not on $domain"
        if {$chain < 16} { lappend lengths $length }
    }
    set chained_spares 0
    foreach name $spare_flops {
        if {[dict get $scan_flops $name] > 0} { incr chained_spares }
        dict unset scan_flops $name
    }
    set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
    set doubled [llength [lsearch -all -regexp [dict values $scan_flops] {^([2-9]|\d\d+)$}]]
    judge [expr {$unchained == 0 && $doubled == 0}] "$unchained scan flops are in no chain, $doubled in more than one"
    judge [expr {$chained_spares == 0}] "$chained_spares of [llength $spare_flops] spare flops are on a chain"
    judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "clk chains are uneven: $lengths"
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "check_floorplan: $passed passed, [llength $failures] failed on $def"
exit [expr {[llength $failures] ? 1 : 0}]
