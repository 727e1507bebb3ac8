# fences for the write selects: the cells that feed a pair's write data pins from the port
# registers are kept at the north end of the pair's channel. The beat slices then cross sideways
# below the north strip rather than inside it, and no write data wire runs along the macro row.
proc fence_selects {name macros box} {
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
    set region [odb::dbRegion_create $block select_$name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region select_$name]
    set area 0.0
    foreach inst [dict keys $cells] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "selects of %s: %d cells, %.0f um2 in a fence of %.0f um2" [string map {_ " "} $name] [dict size $cells] $area \
        [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]]
    return $group
}

# every pair's fence: pool pair p holds macros p and p + 4, queue q its two files
proc fence_pairs {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp {^u_pool\.g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            dict lappend pairs pool_pair_[expr {$index % 4}] $inst
        } elseif {[regexp {^u_q(\d+)\.} [$inst getName] -> queue]} {
            dict lappend pairs queue_$queue $inst
        }
    }
    if {[dict size $pairs] != 8} { error "the macro row has [dict size $pairs] pairs, not 8" }
    dict for {name macros} $pairs {
        if {[llength $macros] != 2} { error "$name has [llength $macros] macros" }
        if {[lindex [split $name _] 0] ni $::fenced_selects} continue
        set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
        lassign $macros left right
        set top [expr {double(max([[$left getBBox] yMax], [[$right getBBox] yMax])) / $dbu + 2 * $::macro_halo}]
        set height $::select_fence_height
        set inset 0.0
        if {[string match queue* $name]} {
            set top [expr {$top + $::queue_select_fence_offset}]
            set height $::queue_select_fence_height
            set inset $::queue_select_fence_inset
        }
        fence_selects $name $macros [list [expr {double([[$left getBBox] xMin]) / $dbu + $inset}] $top \
            [expr {double([[$right getBBox] xMax]) / $dbu - $inset}] [expr {$top + $height}]]
    }
}
