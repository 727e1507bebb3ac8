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

# a buffer on every read data pin of a register file, in a fence over its pair, so that the wire from the
# pin stays within one macro height and the long read-out routes start above the macro row
proc buffer_reads {macros group} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::read_buffer]
    set count 0
    foreach macro $macros {
        set prefix [string map {. _ \\ {} [ {} ] {}} [$macro getName]]
        foreach iterm [$macro getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match rdata_out* $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} { lappend loads $other }
            }
            if {![llength $loads] || [llength [$net getBTerms]]} continue
            set name ${prefix}_read_[string map {[ {} ] {}} [string range $pin 10 end]]
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_out]
            foreach load $loads {
                $load disconnect
                $load connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            $buffer setDoNotTouch 1
            $group addInst $buffer
            incr count
        }
    }
    return $count
}

proc fence_box {name box} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
}
