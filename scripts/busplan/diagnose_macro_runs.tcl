source flow/settings.tcl

set def $::env(DIAGNOSE_DEF)
set output_dir $::env(DIAGNOSE_DIR)
set layout $::env(DIAGNOSE_LAYOUT)
set limit [expr {[info exists ::env(DIAGNOSE_LIMIT_UM)] ? $::env(DIAGNOSE_LIMIT_UM) : $macro_run_limit}]
set cut_x 96.6
set row_top 34.7
set band_top 107.5
set generator "scripts/busplan/diagnose_macro_runs.tcl"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

source scripts/busplan/plan.tcl
source scripts/busplan/buses.tcl
source scripts/busplan/nets.tcl
source scripts/busplan/bits.tcl

proc um {value} { expr {double($value) / $::dbu} }
proc sum {args} { tcl::mathop::+ 0 {*}$args }
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return 0 }
    expr {$count % 2 ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc counts {items} {
    set found {}
    foreach item $items { dict incr found $item }
    join [lmap {item count} [lsort -stride 2 -index 1 -integer -decreasing $found] { format "%s %d" $item $count }] ", "
}
proc write_report {name lines} {
    file mkdir $::output_dir
    set out [open [file join $::output_dir $name] w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}

# macros and their pair channels, a pair being the two macros that face each other
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_pool\.g_ram\\?\[(\d+)\\?\]} $name -> index]} {
        dict set macros $inst [list pool [expr {$index % 4}]]
    } elseif {[regexp {^u_q(\d)\.} $name -> index]} {
        dict set macros $inst [list queue $index]
    }
}
proc pair_of {inst} { join [dict get $::macros $inst] " pair " }

# bus of each net, the later bus in the plan's table winning as in the flow
set bus_of {}
foreach bus [dict keys $bus_queries] {
    foreach net [bus_nets $bus] { dict set bus_of $net $bus }
}

# the check's row: register files widened by half a pair channel, merged into bands along y
set row {}
set reach [expr {round(($macro_channel / 2 + 0.1) * $dbu)}]
foreach inst [dict keys $macros] {
    set box [$inst getBBox]
    lappend row [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
set edges [lsort -integer -unique [concat {*}[lmap box $row { list [lindex $box 1] [lindex $box 3] }]]]
set bands {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $row {
        expr {[lindex $box 1] <= $bottom && [lindex $box 3] >= $top ? [list [lindex $box 0] [lindex $box 2]] : [continue]}
    }]]
    set open {}
    foreach span $spans {
        if {[llength $open] && [lindex $span 0] <= [lindex $open 1]} {
            lset open 1 [expr {max([lindex $open 1], [lindex $span 1])}]
            continue
        }
        if {[llength $open]} { lappend bands [list [lindex $open 0] $bottom [lindex $open 1] $top] }
        set open $span
    }
    if {[llength $open]} { lappend bands [list [lindex $open 0] $bottom [lindex $open 1] $top] }
}

proc find {parent node} {
    while {[dict get $parent $node] != $node} { set node [dict get $parent $node] }
    return $node
}

# tiles for density and track use
set tile_xs {90 100 110 120 130}
set tile_ys {29 39 49 60}
set window [list [expr {round([lindex $tile_xs 0] * $dbu)}] [expr {round([lindex $tile_ys 0] * $dbu)}] \
    [expr {round([lindex $tile_xs end] * $dbu)}] [expr {round([lindex $tile_ys end] * $dbu)}]]
set tiles {}
foreach left [lrange $tile_xs 0 end-1] right [lrange $tile_xs 1 end] {
    foreach bottom [lrange $tile_ys 0 end-1] top [lrange $tile_ys 1 end] {
        lappend tiles [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
    }
}
set track_layers {M2 M3 M4 M5 M6 M7}
foreach name $track_layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set lines [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    dict set track_grid $name [list $horizontal $lines [$layer getPitch]]
}
proc tracks_between {name low high} {
    lassign [dict get $::track_grid $name] horizontal lines
    set count 0
    foreach line $lines {
        if {$line > $low && $line < $high} { incr count }
    }
    return $count
}

# track use of a shape in each tile it touches, as tracks taken over the tile's length along the layer;
# a shape across the layer's direction takes the tracks that it covers for its width
proc use_tracks {name x0 y0 x1 y1 margin} {
    if {![dict exists $::track_grid $name]} return
    lassign $::window wx0 wy0 wx1 wy1
    if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} return
    lassign [dict get $::track_grid $name] horizontal lines pitch
    foreach tile $::tiles {
        lassign $tile tx0 ty0 tx1 ty1
        set cx0 [expr {max($x0, $tx0)}]
        set cx1 [expr {min($x1, $tx1)}]
        set cy0 [expr {max($y0, $ty0)}]
        set cy1 [expr {min($y1, $ty1)}]
        if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
        if {$horizontal} {
            set taken [expr {max(1, [tracks_between $name [expr {max($ty0, $y0 - $margin * $pitch)}] [expr {min($ty1, $y1 + $margin * $pitch)}]])}]
            set fraction [expr {double($cx1 - $cx0) / ($tx1 - $tx0)}]
        } else {
            set taken [expr {max(1, [tracks_between $name [expr {max($tx0, $x0 - $margin * $pitch)}] [expr {min($tx1, $x1 + $margin * $pitch)}]])}]
            set fraction [expr {double($cy1 - $cy0) / ($ty1 - $ty0)}]
        }
        dict set ::track_use [list $tile $name] [expr {([dict exists $::track_use [list $tile $name]] ? [dict get $::track_use [list $tile $name]] : 0) + $taken * $fraction}]
    }
}
set track_use {}

# every wire shape once: runs over the row, and the crossing of the cut line
set cut [expr {round($cut_x * $dbu)}]
set row_limit [expr {round($row_top * $dbu)}]
set band_limit [expr {round($band_top * $dbu)}]
set crossing {}
set crossing_nets {}
set long {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set routing [$net getWire]
    if {$routing eq "NULL"} continue
    set pieces {}
    $paths begin $routing
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                use_tracks $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0
                if {[$shape xMin] < $cut && [$shape xMax] > $cut && [$shape getDX] > [$shape getDY]} {
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    set where [expr {$y < $row_limit ? "row" : $y <= $band_limit ? "band" : "above"}]
                    set bus [expr {[dict exists $bus_of $net] ? [dict get $bus_of $net] : "other"}]
                    dict incr crossing [list $layer $where $bus]
                    dict set crossing_nets [list $layer $where] $net 1
                }
            }
            foreach box $bands {
                lassign $box bx0 by0 bx1 by1
                set x0 [expr {max([$shape xMin], $bx0)}]
                set y0 [expr {max([$shape yMin], $by0)}]
                set x1 [expr {min([$shape xMax], $bx1)}]
                set y1 [expr {min([$shape yMax], $by1)}]
                if {$x1 > $x0 && $y1 > $y0} {
                    set length [expr {[$shape isVia] ? 0 : max($x1 - $x0, $y1 - $y0)}]
                    lappend pieces [list $x0 $y0 $x1 $y1 $length [expr {[$shape isVia] ? "" : $layer}]]
                }
            }
        }
    }
    if {![llength $pieces]} continue
    set parent {}
    for {set i 0} {$i < [llength $pieces]} {incr i} { dict set parent $i $i }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
            lassign [lindex $pieces $j] cx0 cy0 cx1 cy1
            if {$ax0 <= $cx1 && $cx0 <= $ax1 && $ay0 <= $cy1 && $cy0 <= $ay1} {
                dict set parent [find $parent $i] [find $parent $j]
            }
        }
    }
    set runs {}
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        dict lappend runs [find $parent $i] [lindex $pieces $i]
    }
    set best {}
    set best_length 0
    dict for {root members} $runs {
        set length [sum {*}[lmap piece $members { lindex $piece 4 }]]
        if {$length > $best_length} {
            set best_length $length
            set best $members
        }
    }
    if {[um $best_length] <= $limit} continue
    set layers {}
    foreach piece $best {
        if {[lindex $piece 5] ne ""} { dict incr layers [lindex $piece 5] [lindex $piece 4] }
    }
    set box [list [tcl::mathfunc::min {*}[lmap piece $best { lindex $piece 0 }]] [tcl::mathfunc::min {*}[lmap piece $best { lindex $piece 1 }]] \
        [tcl::mathfunc::max {*}[lmap piece $best { lindex $piece 2 }]] [tcl::mathfunc::max {*}[lmap piece $best { lindex $piece 3 }]]]
    lappend long [list $net [um $best_length] $layers $box]
}

if {![dict size $macros]} {
    puts "FAIL $def has no register files"
    exit 1
}
if {![dict size $crossing] && ![llength $long]} {
    puts "FAIL $def has no routed wire at the cut line nor over the row"
    exit 1
}

# the runs by group: the macro pin that a run leaves, and the cell at its far end
proc group_of {net pins} {
    foreach {inst pin} $pins {
        lassign [dict get $::macros $inst] kind
        if {$kind eq "pool" && [string match rdata_out* $pin]} { return "pool read-out bits" }
        if {$kind eq "queue" && [string match rdata_out* $pin]} { return "queue heads" }
        if {$kind eq "queue" && [string match wdata_in* $pin]} { return "header enqueue bits" }
        if {$kind eq "pool" && [string match wdata_in* $pin]} { return "beat slices" }
    }
    foreach {inst pin} $pins {
        lassign [dict get $::macros $inst] kind
        return [expr {$kind eq "pool" ? "pool addresses and enables" : "queue write controls"}]
    }
    if {[dict exists $::bus_of $net]} { return "[dict get $::bus_of $net], no macro pin" }
    return "other"
}

set details {}
set groups {}
foreach entry $long {
    lassign $entry net length layers box
    lassign $box x0 y0 x1 y1
    set pins {}
    set pin_iterm ""
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $macros $inst]} {
            lappend pins $inst [[$iterm getMTerm] getName]
            if {$pin_iterm eq ""} { set pin_iterm $iterm }
        } else {
            lappend cells $iterm
        }
    }
    set group [group_of $net $pins]
    set layer [lindex [lsort -stride 2 -index 1 -integer -decreasing $layers] 0]
    if {$pin_iterm ne ""} {
        lassign [centre $pin_iterm] px py
        set far_x [expr {abs($x0 - $px) > abs($x1 - $px) ? $x0 : $x1}]
        set start [format "%s/%s in %s channel (%.1f, %.1f)" [[$pin_iterm getInst] getName] [[$pin_iterm getMTerm] getName] \
            [pair_of [$pin_iterm getInst]] [um $px] [um $py]]
        set channel [pair_of [$pin_iterm getInst]]
    } else {
        set px ""
        set far_x $x1
        set start "no macro pin"
        set channel "none"
    }
    set end ""
    set nearest ""
    foreach iterm $cells {
        set point [centre $iterm]
        set gap [bus_distance $point [list $far_x $y1]]
        if {$end eq "" || $gap < [lindex $end 0]} { set end [list $gap $iterm $point] }
        if {$px ne ""} {
            set from_pin [bus_distance $point [list $px $py]]
            if {$nearest eq "" || $from_pin < [lindex $nearest 0]} { set nearest [list $from_pin $iterm $point] }
        }
    }
    set record [dict create net [$net getName] length $length layer $layer y0 [um $y0] y1 [um $y1] x0 [um $x0] x1 [um $x1] channel $channel start $start]
    if {$end ne ""} {
        lassign [lindex $end 2] ex ey
        dict set record end_x [um $ex]
        dict set record end_y [um $ey]
        dict set record end [format "%s/%s (%.1f, %.1f)" [[[lindex $end 1] getInst] getName] [[[lindex $end 1] getMTerm] getName] [um $ex] [um $ey]]
        if {$px ne ""} { dict set record end_dx [um [expr {$ex - $px}]] }
    }
    if {$nearest ne ""} {
        lassign [lindex $nearest 2] nx ny
        dict set record near_dx [um [expr {$nx - $px}]]
        dict set record near_dy [um [expr {$ny - $py}]]
    }
    dict lappend groups $group $record
}

proc range_text {records key} {
    set values [lmap record $records { expr {[dict exists $record $key] ? [dict get $record $key] : [continue]} }]
    if {![llength $values]} { return "-" }
    format "%.1f to %.1f (median %.1f)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]
}

set lines [list "runs over the macro row of $layout by group, generated by $generator from [file tail $def], limit $limit um" ""]
lappend lines [format "%d nets run more than %.0f um over the row" [llength $long] $limit]
set order {}
foreach group [dict keys $groups] { lappend order [list [llength [dict get $groups $group]] $group] }
foreach entry [lsort -integer -decreasing -index 0 $order] {
    set group [lindex $entry 1]
    set records [dict get $groups $group]
    set values [lmap record $records { dict get $record length }]
    lappend lines ""
    lappend lines [format "%s: %d nets, worst %.1f um, median %.1f um" $group [llength $records] [tcl::mathfunc::max {*}$values] [median $values]]
    lappend lines "  layer carrying most of the run: [counts [lmap record $records { dict get $record layer }]]"
    lappend lines "  run y [range_text $records y0] up to [range_text $records y1]"
    lappend lines "  run x from [range_text $records x0] to [range_text $records x1]"
    lappend lines "  macro pin in: [counts [lmap record $records { dict get $record channel }]]"
    lappend lines "  cell at the far end x [range_text $records end_x], y [range_text $records end_y], [range_text $records end_dx] um east of the pin"
    lappend lines "  nearest cell to the pin [range_text $records near_dx] um east, [range_text $records near_dy] um north"
    set by_pair {}
    foreach record $records { dict lappend by_pair [dict get $record channel] $record }
    foreach pair [lsort [dict keys $by_pair]] {
        set members [dict get $by_pair $pair]
        lappend lines [format "  %s: %d nets, run median %.1f um, worst %.1f um; far-end cell x %s, y median %.1f" $pair [llength $members] \
            [median [lmap record $members { dict get $record length }]] [tcl::mathfunc::max {*}[lmap record $members { dict get $record length }]] \
            [range_text $members end_x] [median [lmap record $members { expr {[dict exists $record end_y] ? [dict get $record end_y] : [continue]} }]]]
    }
    set ends [lmap record $records { expr {[dict exists $record end] ? [regsub -all {[0-9]+} [lindex [split [dict get $record end] /] 0] N] : [continue]} }]
    lappend lines "  far-end cells: [counts $ends]"
    foreach record $records {
        lappend details [list [dict get $record length] [format "%-28s %-34s %6.1f %s y %.1f to %.1f x %.1f to %.1f, from %s to %s" $group [dict get $record net] \
            [dict get $record length] [dict get $record layer] [dict get $record y0] [dict get $record y1] [dict get $record x0] \
            [dict get $record x1] [dict get $record start] [expr {[dict exists $record end] ? [dict get $record end] : "no cell"}]]]
    }
}
lappend lines "" "net by net: group, net, run (um), layer, extent of the run, macro pin, the cell nearest the run's far end"
lappend lines {*}[lmap detail [lsort -index 0 -real -decreasing $details] { lindex $detail 1 }]
write_report macro_runs_[string tolower $layout].txt $lines

# crossing of the cut line, every east-west shape that spans it
set layers {M2 M3 M4 M5 M6 M7}
set lines [list "wires crossing x = $cut_x um on $layout, generated by $generator from [file tail $def]" ""]
lappend lines "east-west shapes of signal nets that span the line, by layer, inside the macro row (y < $row_top um) and in the band above it (y $row_top to $band_top um); nets in parentheses"
lappend lines [format "%-6s %12s %12s" layer row band]
foreach layer $layers {
    set row_count [sum {*}[lmap {key count} $crossing { expr {[lindex $key 0] eq $layer && [lindex $key 1] eq "row" ? $count : [continue]} }]]
    set band_count [sum {*}[lmap {key count} $crossing { expr {[lindex $key 0] eq $layer && [lindex $key 1] eq "band" ? $count : [continue]} }]]
    set row_nets [expr {[dict exists $crossing_nets [list $layer row]] ? [dict size [dict get $crossing_nets [list $layer row]]] : 0}]
    set band_nets [expr {[dict exists $crossing_nets [list $layer band]] ? [dict size [dict get $crossing_nets [list $layer band]]] : 0}]
    lappend lines [format "%-6s %5d (%4d) %5d (%4d)" $layer $row_count $row_nets $band_count $band_nets]
}
foreach where {row band} {
    lappend lines "" "by bus, $where"
    set buses [lsort -unique [lmap {key count} $crossing { lindex $key 2 }]]
    lappend lines [format "%-26s %s  total" bus [join [lmap layer $layers { format %5s $layer }] " "]]
    foreach bus $buses {
        set values [lmap layer $layers { expr {[dict exists $crossing [list $layer $where $bus]] ? [dict get $crossing [list $layer $where $bus]] : 0} }]
        if {[sum {*}$values] == 0} continue
        lappend lines [format "%-26s %s  %5d" $bus [join [lmap value $values { format %5d $value }] " "] [sum {*}$values]]
    }
}
write_report crossing_[string tolower $layout].txt $lines

# density and tracks in the tiles; straps take the tracks under them and one on either side, and a register
# file takes every track of M2 to M4 over it
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            use_tracks [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 1
        }
    }
}
foreach inst [dict keys $macros] {
    set box [$inst getBBox]
    foreach name {M2 M3 M4} {
        use_tracks $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
}
set cell_area {}
set row_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    foreach tile $tiles {
        lassign $tile tx0 ty0 tx1 ty1
        set dx [expr {min([$box xMax], $tx1) - max([$box xMin], $tx0)}]
        set dy [expr {min([$box yMax], $ty1) - max([$box yMin], $ty0)}]
        if {$dx > 0 && $dy > 0} { dict set cell_area $tile [expr {([dict exists $cell_area $tile] ? [dict get $cell_area $tile] : 0) + double($dx) * $dy}] }
    }
}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    foreach tile $tiles {
        lassign $tile tx0 ty0 tx1 ty1
        set dx [expr {min([$box xMax], $tx1) - max([$box xMin], $tx0)}]
        set dy [expr {min([$box yMax], $ty1) - max([$box yMin], $ty0)}]
        if {$dx > 0 && $dy > 0} { dict set row_area $tile [expr {([dict exists $row_area $tile] ? [dict get $row_area $tile] : 0) + double($dx) * $dy}] }
    }
}
set lines [list "cell density and free tracks over x [lindex $tile_xs 0] to [lindex $tile_xs end] um, y [lindex $tile_ys 0] to [lindex $tile_ys end] um on $layout, generated by $generator from [file tail $def]" ""]
lappend lines "density: placed cell area (fillers and decaps left out, taps in) over row area; a tile without rows lies over a register file"
lappend lines "tracks: free of the tile's tracks along the layer, after the signal wires on it (one track each) and the straps and register files"
lappend lines [format "%-24s %8s %8s %7s  %s" tile cells_um2 rows_um2 density [join [lmap name $track_layers { format "%-11s" "$name free" }] " "]]
foreach tile $tiles {
    lassign [lmap value $tile { um $value }] tx0 ty0 tx1 ty1
    set cells [expr {[dict exists $cell_area $tile] ? [dict get $cell_area $tile] / $dbu / $dbu : 0}]
    set rows [expr {[dict exists $row_area $tile] ? [dict get $row_area $tile] / $dbu / $dbu : 0}]
    set free {}
    foreach name $track_layers {
        lassign [dict get $track_grid $name] horizontal
        lassign $tile x0 y0 x1 y1
        set total [expr {$horizontal ? [tracks_between $name [expr {$y0 - 1}] $y1] : [tracks_between $name [expr {$x0 - 1}] $x1]}]
        set used [expr {[dict exists $track_use [list $tile $name]] ? [dict get $track_use [list $tile $name]] : 0}]
        lappend free [format "%4.0f of %-4d" [expr {$total - $used}] $total]
    }
    lappend lines [format "x %3.0f-%3.0f y %4.1f-%4.1f %10.1f %8.1f %6s  %s" $tx0 $tx1 $ty0 $ty1 $cells $rows \
        [expr {$rows > 0 ? [format "%.0f%%" [expr {100.0 * $cells / $rows}]] : "-"}] [join $free " "]]
}
write_report density_[string tolower $layout].txt $lines
