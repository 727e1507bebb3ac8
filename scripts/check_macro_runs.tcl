source flow/settings.tcl

# a placed database with global routes is judged on its route guides, in place of wires
set guides [info exists ::env(CHECK_GUIDES)]
set def [expr {$guides ? $::env(CHECK_GUIDES) : $::env(CHECK_DEF)}]
set limit [expr {[info exists ::env(CHECK_LIMIT_UM)] ? $::env(CHECK_LIMIT_UM) : $macro_run_limit}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

if {$guides} {
    read_db $def
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the register files, each widened east and west by half a pair channel, so that a run goes on across a
# channel or the gap between two pairs, where no row and so no repeater stands
set row {}
set reach [expr {round(($macro_channel / 2 + 0.1) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend row [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}

# the widened boxes overlap in the gaps and at the middle of each channel, where a wire would count twice,
# so the row is cut into bands between the boxes' y edges with the boxes merged along x in each band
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

# a run is a piece of a net's wire that stays over the macro row, its shapes joined where they touch;
# the longest run of each net is held to the limit, since a branch that leaves the row can take a repeater
set nets 0
set worst {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set shapes {}
    if {$guides} {
        # a guide stands for a wire along its middle, so that one along the row's top edge stays off the row
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box dx] >= [$box dy]} {
                lappend shapes [list [$box xMin] $y [$box xMax] [expr {$y + 1}] 0]
            } else {
                lappend shapes [list $x [$box yMin] [expr {$x + 1}] [$box yMax] 0]
            }
        }
    } else {
        set routing [$net getWire]
        if {$routing ne "NULL"} {
            $paths begin $routing
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $item]} {
                    set shape [$item cget -shape]
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
                }
            }
        }
    }
    if {![llength $shapes]} continue
    incr nets
    set pieces {}
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1 via
        foreach box $bands {
            lassign $box bx0 by0 bx1 by1
            set x0 [expr {max($sx0, $bx0)}]
            set y0 [expr {max($sy0, $by0)}]
            set x1 [expr {min($sx1, $bx1)}]
            set y1 [expr {min($sy1, $by1)}]
            if {$x1 > $x0 && $y1 > $y0} {
                lappend pieces [list $x0 $y0 $x1 $y1 [expr {$via ? 0 : max($x1 - $x0, $y1 - $y0)}]]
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
        dict incr runs [find $parent $i] [lindex $pieces $i 4]
    }
    set longest [tcl::mathfunc::max {*}[dict values $runs]]
    if {$longest > 0} { lappend worst [list [expr {double($longest) / $dbu}] [$net getName]] }
}
set worst [lsort -real -decreasing -index 0 $worst]
set failing 0
foreach entry $worst {
    if {[lindex $entry 0] > $limit} { incr failing }
}

set lines [list "runs of [expr {$guides ? {route guides} : {wire}}] over the macro row in $def, limit $limit um" \
    [format "%d routed signal nets, %d run over the macro row, %d over the limit" $nets [llength $worst] $failing]]
foreach entry [lrange $worst 0 [expr {max(9, $failing - 1)}]] {
    lappend lines [format "  %7.1f um  %s" {*}$entry]
}
if {![llength $row]} {
    lappend lines "FAIL the layout has no macro"
} elseif {$nets == 0} {
    lappend lines "FAIL the layout has no routed signal net"
} elseif {$failing} {
    lappend lines [format "FAIL %d nets run more than %.0f um over the macro row, worst %.1f um on %s" $failing $limit {*}[lindex $worst 0]]
}
set failed [llength [lsearch -all $lines FAIL*]]
lappend lines "check_macro_runs: $failed failed on $def"
puts [join $lines \n]
if {$report ne ""} {
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
exit [expr {$failed ? 1 : 0}]
