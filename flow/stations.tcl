# the bus plan's stations: port, skid and flit registers are placed in their planned boxes under their pins
# before global placement, and fixed there, so that the placer builds the rest of the logic around them

# x of the port that a register reads or drives through at most two gates, or "" if none
proc station_pin_x {inst} {
    set nets {}
    foreach pin {D QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                return [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || [$other findITerm CLK] ne "NULL" || [[$other getMaster] isBlock]} continue
                foreach pin [$other getITerms] {
                    if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [[$pin getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

proc place_station {name insts box density} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1

    # rows inside the box, with the sites that taps and macros already take
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
        lappend rows $row
    }
    set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]
    if {![llength $rows]} { stop "station $name: no row lies inside its box $box" }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1 || [$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} continue
        dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
    }

    # registers in the order of their pins, filled column by column from the west
    set keyed {}
    set unkeyed 0
    foreach inst $insts {
        set x [station_pin_x $inst]
        if {$x eq ""} {
            set x [expr {($x0 + $x1) / 2}]
            incr unkeyed
        }
        lappend keyed [list $x [$inst getName] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
    # rows are counted at the registers' median width, since synthesis may give a few of them a stronger drive
    set widths [lsort -integer [lmap inst $ordered { [$inst getMaster] getWidth }]]
    set width [lindex $widths [expr {[llength $widths] / 2}]]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set per_row [expr {int(($x1 - $x0) * $density / $width)}]
    set needed [expr {int(ceil(double([llength $ordered]) / $per_row))}]
    if {$needed > [llength $rows]} {
        stop "station $name: [llength $ordered] registers need $needed rows at density $density, the box has [llength $rows]"
    }
    set used_rows [lrange $rows end-[expr {$needed - 1}] end]
    set columns [expr {int(ceil(double([llength $ordered]) / $needed))}]
    set pitch [expr {double($x1 - $x0) / $columns}]

    set index 0
    foreach inst $ordered {
        set width [[$inst getMaster] getWidth]
        set column [expr {$index / $needed}]
        set row [lindex $used_rows [expr {$needed - 1 - $index % $needed}]]
        set row_box [$row getBBox]
        set origin [$row_box xMin]
        set x [expr {$origin + int(($x0 + $column * $pitch - $origin) / $site_width) * $site_width}]
        if {$x < $x0} { incr x $site_width }
        # step east past taps, macros and registers placed before
        set moved 1
        while {$moved} {
            set moved 0
            if {[dict exists $taken [$row_box yMin]]} {
                foreach span [dict get $taken [$row_box yMin]] {
                    lassign $span low high
                    if {$x < $high && $x + $width > $low} {
                        set x [expr {$origin + int(ceil(double($high - $origin) / $site_width)) * $site_width}]
                        set moved 1
                    }
                }
            }
        }
        if {$x + $width > $x1} { stop "station $name: [$inst getName] does not fit in its row at y [expr {double([$row_box yMin]) / $dbu}]" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        dict lappend taken [$row_box yMin] [list $x [expr {$x + $width}]]
        incr index
    }
    puts [format "station %-10s %4d registers in %d rows of box (%.1f %.1f) (%.1f %.1f), %d without a port" \
        $name [llength $ordered] $needed {*}$box $unkeyed]
}
