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
proc snap_y {y} {
    expr {ceil($y / $::m4_pitch - 1e-6) * $::m4_pitch}
}

# a facing pair: the left macro mirrored so that both pin edges face the shared channel
proc place_pair {left right x y width channel} {
    place_macro -macro_name $left -location [list [snap_x $x] $y] -orientation MY -exact
    place_macro -macro_name $right -location [list [snap_x [expr {$x + $width + $channel}]] $y] -orientation R0 -exact
    foreach name [list $left $right] {
        [$::block findInst $name] setPlacementStatus FIRM
    }
}

# east column, the queue pairs two by two, from the south edge up, flush with the east edge
set queue_pair [expr {2 * $queue_width + $queue_channel}]
set column_left [expr {$core_right - 2 * $queue_pair - 2 * $macro_halo}]
set queue_low [snap_y $core_bottom]
set queue_high [snap_y [expr {$queue_low + $queue_height + 2 * $macro_halo}]]
foreach queue {0 1 2 3} {
    set x [expr {$queue % 2 ? $core_right - $queue_pair : $column_left}]
    set y [expr {$queue < 2 ? $queue_high : $queue_low}]
    place_pair {*}[dict get $queues $queue] $x $y $queue_width $queue_channel
}

# south row, pool pair p holds macros p and p + 4, spread from the west edge to the east column
set pool_pair [expr {2 * $pool_width + $pool_channel}]
set pool_pitch [expr {($column_left - 2 * $macro_halo - $core_left - $pool_pair) / 3.0}]
if {$pool_pitch < $pool_pair + 2 * $macro_halo} {
    stop [format "the pool row needs %.1f um, the core leaves %.1f" [expr {4 * $pool_pair + 6 * $macro_halo}] [expr {$column_left - 2 * $macro_halo - $core_left}]]
}
foreach pair {0 1 2 3} {
    place_pair [lindex $pool $pair] [lindex $pool [expr {$pair + 4}]] [expr {$core_left + $pair * $pool_pitch}] [snap_y $core_bottom] $pool_width $pool_channel
}

# keep-outs, no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# legal macro placement
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { stop "$name is turned [$inst getOrient]" }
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
