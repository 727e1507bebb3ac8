source flow/common.tcl

load_stage 7_detail_place
set block [ord::get_db_block]
set db [ord::get_db]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [$block getDefUnits]

# grid points over the core, each moved off the register files and their clearance
set core [$block getCoreArea]
set clearance [expr {round($spare_macro_clearance * $dbu)}]
set edge [expr {round(2.0 * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
proc blocked {x y} {
    foreach box $::blocks {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc inside_core {x y} {
    expr {$x >= [$::core xMin] + $::edge && $x <= [$::core xMax] - $::edge &&
          $y >= [$::core yMin] + $::edge && $y <= [$::core yMax] - $::edge}
}

# the grid spans the core above the macro row, since the row holds no standard cells
set grid_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set grid_bottom [expr {max($grid_bottom, [[$inst getBBox] yMax])}] }
}
set grid_height [expr {[$core yMax] - $grid_bottom}]

# the nearest free point lies on a line through a box edge, or at the point itself
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [expr {$grid_bottom + round(($row + 0.5) * $grid_height / $spare_rows)}]
        if {[blocked $x $y]} {
            set xs [list $x]
            set ys [list $y]
            foreach box $blocks {
                lassign $box x0 y0 x1 y1
                lappend xs [expr {$x0 - 1}] [expr {$x1 + 1}]
                lappend ys [expr {$y0 - 1}] [expr {$y1 + 1}]
            }
            set best ""
            foreach cx $xs {
                foreach cy $ys {
                    if {[blocked $cx $cy] || ![inside_core $cx $cy]} continue
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set free [list $cx $cy]
                    }
                }
            }
            if {$best eq ""} { stop "no free point near the spare grid point at $x $y" }
            lassign $free x y
        }
        lappend points [list $x $y]
    }
}

# islands: cells in rows of the island's width around the point, legalized with the rest
set island_width [expr {round($spare_island_width * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set ties {}
set island 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_i%02d" $island]
    set cursor_x [expr {$x - $island_width / 2}]
    set cursor_y $y
    set members {}
    foreach {master kind count} [concat $spare_mix $spare_tie] {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
            if {$inst eq "NULL"} { stop "cannot create ${prefix}_${kind}_$n of $master" }
            if {$cursor_x + [[$inst getMaster] getWidth] > $x + $island_width / 2} {
                set cursor_x [expr {$x - $island_width / 2}]
                incr cursor_y $row_height
            }
            $inst setLocation $cursor_x $cursor_y
            $inst setPlacementStatus PLACED
            incr cursor_x [[$inst getMaster] getWidth]
            lappend members $inst
            if {$kind eq "tielo"} { lappend ties $inst } else { lappend spares $inst }
        }
    }

    # gates and the clock gate on one tie cell, the flops' data pins on the other; the flops are
    # clocked by clk, so that the tree takes them as sinks and no register pin stands unclocked
    set tie_nets {}
    foreach n {0 1} {
        set net [odb::dbNet_create $block ${prefix}_tie_$n]
        [[$block findInst ${prefix}_tielo_$n] findITerm L] connect $net
        lappend tie_nets $net
    }
    foreach inst $members {
        set kind [lindex [split [$inst getName] _] 2]
        if {$kind eq "tielo"} continue
        set net [lindex $tie_nets [expr {$kind eq "flop"}]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $net
            }
        }
    }
    incr island
}
global_connect

detailed_placement
optimize_mirroring
check_legal 7_spares

# each island stays where it landed, and its centre is recorded for the check
set out [open $build_dir/reports/7_spares.rpt w]
set far 0
for {set island 0} {$island < [llength $points]} {incr island} {
    set prefix [format "spare_i%02d" $island]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] inst_x inst_y
        incr sum_x $inst_x
        incr sum_y $inst_y
        incr count
    }
    lassign [lindex $points $island] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set shift [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$shift > $spare_max_shift} { incr far }
    puts $out [format "%s %d cells centre %.3f %.3f grid point %.3f %.3f" $prefix $count \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
if {$far} { stop "$far islands were legalized farther than $spare_max_shift um from their grid points" }

# the flops are marked after the clock tree, which stops at a dont_touch flop
set kept {}
foreach inst [concat $spares $ties] {
    if {[lindex [split [$inst getName] _] 2] ne "flop"} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_i*_tie_*]
puts "spare cells: [llength $spares] in [llength $points] islands, [llength $ties] tie cells"

check_constraints 7_spares
check_supplies 7_spares
save_stage 7_spares
