# fences for the beat selects: the cells that feed a pool pair's write data pins from the port
# registers are kept at the north end of the pair's channel, so that the slices cross sideways
# below the north strip rather than inside it
proc fence_selects {pair macros box} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pins {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[string match wdata_in* [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
    }
    set nets [bus_walk $pins 0 {buffer inverter logic}]
    set cells {}
    dict for {net flag} $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[bus_cell_kind $inst] in {buffer inverter logic}} { dict set cells $inst 1 }
        }
    }
    set region [odb::dbRegion_create $block select_pair_$pair]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region select_pair_$pair]
    set area 0.0
    foreach inst [dict keys $cells] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "selects of pool pair %d: %d cells, %.0f um2 in a fence of %.0f um2" $pair [dict size $cells] $area \
        [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]]
}
