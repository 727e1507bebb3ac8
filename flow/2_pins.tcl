source flow/common.tcl

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bits of each port, lowest first
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
        stop "port $name has an unexpected name"
    }
    dict lappend bits $base [list [expr {$index eq "" ? 0 : $index}] $name]
}
proc port_bits {args} {
    set names {}
    foreach base $args {
        if {![dict exists $::bits $base]} { stop "the design has no port $base" }
        lappend names {*}[lmap entry [lsort -integer -index 0 [dict get $::bits $base]] { lindex $entry 1 }]
    }
    return $names
}

# north edge, west to east in the controller's order
set north {}
foreach channel {0 1 2 3} {
    lappend north {*}[port_bits req${channel}_valid req${channel}_ready req${channel}_hdr req${channel}_data]
}
lappend north {*}[port_bits crd_req crd_rwd crd_ready]
lappend north {*}[port_bits flit_valid flit_ready flit_data flit_fmt]

# west edge, north to south
set west [port_bits clk ring_clk rst_n ring_rst_n \
    ring_in_valid ring_in_data ring_out_valid ring_out_data ring_node_id \
    scan_en scan_in scan_out]

set assigned [concat $north $west]
if {[llength $assigned] != [llength [lsort -unique $assigned]] || [llength $assigned] != [llength [$block getBTerms]]} {
    stop "[llength [$block getBTerms]] ports, but [llength $assigned] pins on the north and west edges"
}

# tracks of a layer within a stretch of an edge, in dbu
proc edge_tracks {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set coords [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set inside {}
    foreach coord $coords {
        if {$coord >= $low && $coord <= $high} { lappend inside $coord }
    }
    return $inside
}

suppress_message PPL 70

# spread pins evenly over the tracks, leaving at least one free track between neighbours
proc spread_pins {names layers low high side} {
    set count [llength $names]
    set supply 0
    foreach layer $layers {
        set tracks($layer) [edge_tracks $layer $low $high]
        incr supply [llength $tracks($layer)]
        set used [lrange $layers 0 [lsearch $layers $layer]]
        if {$supply >= 2 * $count} break
    }
    if {$supply < 2 * $count} {
        stop "$count pins need [expr {2 * $count}] tracks on $side, only $supply on $layers"
    }
    set share [llength $used]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $used [expr {$i % $share}]]
        set on_layer [llength $tracks($layer)]
        set slot [expr {int(floor(($i + 0.5) * $on_layer / double($count)))}]
        set coord [expr {double([lindex $tracks($layer) $slot]) / $::dbu}]
        set name [lindex $names $i]
        if {$side eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $coord $::die_height] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list 0 $coord] -force_to_die_boundary
        }
    }
    puts [format "%s: %d pins on %s, %d tracks" $side $count [join $used " and "] $supply]
}

set keepout [expr {round($pin_corner_keepout * $dbu)}]
spread_pins $north $north_layers $keepout [expr {[$die xMax] - $keepout}] north

# west pins stay above the pool row, since the macros block M4 there
set pool_height 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match u_pool* [$inst getName]]} {
        set pool_height [expr {max($pool_height, [$master getHeight])}]
    }
}
set west_low [expr {round($core_margin * $dbu) + $pool_height + round(2 * $macro_halo * $dbu)}]
set west_high [expr {[$die yMax] - $keepout}]
spread_pins [lreverse $west] [list $west_layer] $west_low $west_high west

save_stage 2_pins
