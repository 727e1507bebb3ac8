source flow/common.tcl

read_db $build_dir/2_pins.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# pool and queue macros by instance name
set pool {}
set queues {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match u_pool* $name]} {
        lappend pool $name
    } elseif {[regexp {^u_q([0-3])\D} $name -> queue]} {
        dict lappend queues $queue $name
    } else {
        stop "macro $name belongs to neither the pool nor a queue"
    }
}
set pool [lsort -dictionary $pool]
if {[llength $pool] != 8} { stop "[llength $pool] pool macros, 8 expected" }
foreach queue {0 1 2 3} {
    if {![dict exists $queues $queue] || [llength [dict get $queues $queue]] != 2} {
        stop "queue $queue does not have two macros"
    }
    dict set queues $queue [lsort -dictionary [dict get $queues $queue]]
}

proc size_of {name} {
    set master [[$::block findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [size_of [lindex $pool 0]] pool_width pool_height
lassign [size_of [lindex [dict get $queues 0] 0]] queue_width queue_height

# macro pins sit on M4 tracks, and x keeps to the site grid
set m4_pitch 0.048
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
# a step of 0.432 um is a whole number of sites and of M3 and M5 tracks, so every macro's
# M4 pins meet the vertical tracks the same way; off this step the router left 98 markers
# at the pins of one pool macro
set macro_x_step 0.432
proc snap_x {x} {
    expr {$::core_left + floor(($x - $::core_left) / $::macro_x_step + 1e-6) * $::macro_x_step}
}
# a macro's pins lie on the M4 tracks where its foot, or turned over its top edge, meets the track grid
proc snap_y {y height turned} {
    set shift [expr {$turned ? fmod(0.024 - $height, $::m4_pitch) : 0.0}]
    if {$shift < 0} { set shift [expr {$shift + $::m4_pitch}] }
    expr {ceil(($y - $shift) / $::m4_pitch - 1e-6) * $::m4_pitch + $shift}
}

# a facing pair, both pin edges on the shared channel; a turned pair has its read pins within 9.1 um of the
# band above the row and its clock, enable and mask pins at the foot
proc place_pair {left right x y width channel turned} {
    lassign [expr {$turned ? {R180 MX} : {MY R0}}] left_orient right_orient
    place_macro -macro_name $left -location [list [snap_x $x] $y] -orientation $left_orient -exact
    place_macro -macro_name $right -location [list [snap_x [expr {$x + $width + $channel}]] $y] -orientation $right_orient -exact
    foreach name [list $left $right] {
        [$::block findInst $name] setPlacementStatus FIRM
    }
}

# south row of facing pairs, from the west edge pool pairs 0 to 3, where pair p holds macros p and p + 4,
# then from the east edge westwards queue pairs 3 to 0, so that what the row leaves over lies between the two groups
set pool_pair [expr {2 * $pool_width + $macro_channel}]
set queue_pair [expr {2 * $queue_width + $macro_channel}]
set row_width [expr {4 * $pool_pair + 4 * $queue_pair + 7 * $pair_gap}]
if {$row_width > $core_right - $core_left} {
    stop [format "the macro row needs %.1f um, the core is %.1f um wide" $row_width [expr {$core_right - $core_left}]]
}
set pool_turned [expr {"pool" in $turned_pairs}]
set pool_y [snap_y $core_bottom $pool_height $pool_turned]
foreach pair {0 1 2 3} {
    set x [expr {$core_left + $pair * ($pool_pair + $pair_gap)}]
    place_pair [lindex $pool $pair] [lindex $pool [expr {$pair + 4}]] $x $pool_y $pool_width $macro_channel $pool_turned
}
set queue_turned [expr {"queue" in $turned_pairs}]
set queue_y [snap_y $core_bottom $queue_height $queue_turned]
foreach queue {0 1 2 3} {
    set x [expr {$core_right - (4 - $queue) * $queue_pair - (3 - $queue) * $pair_gap}]
    place_pair {*}[dict get $queues $queue] $x $queue_y $queue_width $macro_channel $queue_turned
}

# with the queue pairs turned, the gaps between them are closed to east-west wires up to the macros' top
# edge, so that the header's runs to queue pairs 2 and 3 cross above the row
set pairs [concat [lmap pair {0 1 2 3} { list [lindex $pool $pair] [lindex $pool [expr {$pair + 4}]] }] [dict values $queues]]
set pair_spans [lsort -integer -index 0 [lmap pair $pairs {
    set boxes [lmap name $pair { [$block findInst $name] getBBox }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}]]
set queue_row_x [tcl::mathfunc::min {*}[lmap name [concat {*}[dict values $queues]] { [[$block findInst $name] getBBox] xMin }]]
set tech [[ord::get_db] getTech]
foreach west [lrange $pair_spans 0 end-1] east [lrange $pair_spans 1 end] {
    if {[lindex $west 1] < $queue_row_x || ![llength $gap_layers]} continue
    set top [expr {min([lindex $west 2], [lindex $east 2])}]
    foreach layer $gap_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $west 1] [$core yMin] [lindex $east 0] $top
    }
    puts [format "gap %.1f to %.1f um closed on %s up to %.1f um" [expr {double([lindex $west 1]) / $dbu}] \
        [expr {double([lindex $east 0]) / $dbu}] [join $gap_layers ", "] [expr {double($top) / $dbu}]]
}

# keep-outs, no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# legal macro placement
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set turned [expr {[string match u_pool* $name] ? $pool_turned : $queue_turned}]
    if {[$inst getOrient] ni [expr {$turned ? {R180 MX} : {MY R0}}]} { stop "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            stop "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%-40s %-3s %8.3f %8.3f" $name [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

save_stage 3_macros
