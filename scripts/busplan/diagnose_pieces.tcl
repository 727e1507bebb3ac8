source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def $::env(PIECES_DEF)
set spef $::env(PIECES_SPEF)
set label [setting PIECES_LABEL "$def, $spef"]
set report [setting PIECES_REPORT runs/bus_closure/pieces_w6.txt]
set prefix bus_repeater_

# extraction's own figures for a minimum-width wire (ohm/um) and a via (ohm), from the test wires
# of test_wires.tcl; the layer table agrees with them but for M4, where it gives 20.3 ohm/um
set wire_r {M1 31.3 M2 46.2 M3 36.3 M4 18.04 M5 18.99 M6 11.88 M7 12.51}
set via_r {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $def
read_sdc $sdc_func
source $platform_dir/setRC.tcl
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# pieces
set pieces {}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} { lappend pieces $inst }
}
set pieces [lsort -command {apply {{a b} {
    regexp {(\d+)$} [$a getName] - x
    regexp {(\d+)$} [$b getName] - y
    expr {$x - $y}
}}} $pieces]

proc slew_of {name} {
    set pin [sta::find_pin $name]
    set worst 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
    }
    return $worst
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc worst_load {net} {
    set worst 0.0
    set name ""
    foreach iterm [loads_of $net] {
        set slew [slew_of [$iterm getName]]
        if {$slew >= $worst} {
            set worst $slew
            set name [$iterm getName]
        }
    }
    list $worst $name
}

# routed wire per layer and vias per cut
proc routing_of {net} {
    set lengths {}
    set vias {}
    set routing [$net getWire]
    if {$routing eq "NULL"} { return [list $lengths $vias] }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $routing
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        dict incr vias [$layer getName]
                        break
                    }
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / double($::dbu)}]
                dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
            }
        }
    }
    list $lengths $vias
}

# total R and C of the pieces' own nets, from the SPEF, with coupling counted as ground
set wanted {}
foreach inst $pieces {
    dict set wanted [[[output_of $inst] getNet] getName] 1
}
set index {}
set totals {}
set channel [open $spef r]
set section ""
set current ""
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        "\*NAME_MAP" { set section map; continue }
        "\*D_NET *" {
            set current ""
            set key [string range [lindex $line 1] 1 end]
            if {[dict exists $index $key]} {
                set current [dict get $index $key]
                dict set totals $current [list [expr {[lindex $line 2] * 1000.0}] 0.0 0]
            }
            set section net
            continue
        }
        "\*RES" { set section [expr {$current ne "" ? "res" : "skip"}]; continue }
        "\*END" { set current ""; set section skip; continue }
        "\*CAP" - "\*CONN" { set section skip; continue }
        "\*PORTS" { set section skip; continue }
    }
    if {$section eq "map"} {
        if {[scan $line {*%d %s} key name] == 2 && [dict exists $wanted $name]} { dict set index $key $name }
    } elseif {$section eq "res" && [llength $line] == 4} {
        lassign [dict get $totals $current] capacitance resistance resistors
        dict set totals $current [list $capacitance [expr {$resistance + [lindex $line 3]}] [expr {$resistors + 1}]]
    }
}
close $channel

# table
set rows {}
set summary {}
foreach inst $pieces {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set output [output_of $inst]
    set net [$output getNet]
    set net_name [$net getName]
    set input_slew [slew_of [[input_of $inst] getName]]
    set near_slew [slew_of [$output getName]]
    lassign [worst_load $net] far_slew far_pin

    set origin [centre $output]
    set farthest 0.0
    set spread 0.0
    set masters {}
    set loads [loads_of $net]
    foreach load $loads {
        set farthest [expr {max($farthest, [manhattan $origin [centre $load]])}]
        foreach other $loads {
            set spread [expr {max($spread, [manhattan [centre $load] [centre $other]])}]
        }
        dict incr masters [[[$load getInst] getMaster] getName]
    }

    lassign [routing_of $net] lengths vias
    set routed 0.0
    set main ""
    set most -1.0
    set model 0.0
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        set routed [expr {$routed + $length}]
        set model [expr {$model + $length * [dict get $wire_r $layer]}]
        if {$length > $most} {
            set most $length
            set main $layer
        }
    }
    set via_ohms 0.0
    foreach cut [dict keys $vias] {
        set via_ohms [expr {$via_ohms + [dict get $vias $cut] * [dict get $via_r $cut]}]
    }
    lassign [dict get $totals $net_name] capacitance resistance resistors

    lappend rows [dict create name $name cell $cell net $net_name input $input_slew near $near_slew far $far_slew \
        far_pin $far_pin loads [llength $loads] masters $masters spread $spread lengths $lengths vias $vias \
        farthest $farthest routed $routed resistance $resistance capacitance $capacitance wire_ohms $model \
        via_ohms $via_ohms main $main]
}

# what-ifs: the next cells up on the same extracted wires
foreach bigger {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    foreach inst $pieces {
        replace_cell [$inst getName] $bigger
    }
    set updated {}
    foreach row $rows {
        set net [$block findNet [dict get $row net]]
        dict set row $bigger [lindex [worst_load $net] 0]
        lappend updated $row
    }
    set rows $updated
}
foreach inst $pieces {
    replace_cell [$inst getName] BUFx4_ASAP7_75t_L
}

set out [open $report w]
puts $out "# generated by scripts/busplan/diagnose_pieces.tcl from $label"
puts $out "# slow corner, transitions in ps (worst of rise and fall), lengths in um, R in ohm, C in fF (SPEF total, coupling as ground)"
puts $out "# wire model R: routed length per layer times the extraction's r per um; via R: vias per cut times the cut's resistance"
puts $out "# x8, x12f: far-end transition with BUFx8_ASAP7_75t_L or BUFx12f_ASAP7_75t_L in place of the repeater, on the same wires"
puts $out [format "%-17s %6s %6s %6s %6s %6s %5s %-30s %6s %6s %6s %6s %6s %6s %6s %6s %6s %-22s %7s %7s %7s %6s %6s %6s %s" \
    repeater in near far x8 x12f loads load_cells spread far_mh routed detour M4 M5 M6 M7 M2+M3 vias R wire_R via_R C ohm/um fF/um main worst_load]
foreach row $rows {
    set lengths [dict get $row lengths]
    set layer_lengths {}
    foreach layer {M4 M5 M6 M7} {
        lappend layer_lengths [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    set low 0.0
    foreach layer {M1 M2 M3} {
        if {[dict exists $lengths $layer]} { set low [expr {$low + [dict get $lengths $layer]}] }
    }
    set via_text {}
    foreach cut {V1 V2 V3 V4 V5 V6 V7} {
        if {[dict exists [dict get $row vias] $cut]} { lappend via_text "$cut:[dict get [dict get $row vias] $cut]" }
    }
    set cell_text {}
    dict for {master count} [dict get $row masters] {
        regsub {_ASAP7_75t_} $master _ master
        lappend cell_text "${count}x$master"
    }
    set routed [dict get $row routed]
    puts $out [format "%-17s %6.1f %6.1f %6.1f %6.1f %6.1f %5d %-30s %6.1f %6.1f %6.1f %6.2f %6s %6s %6s %6s %6.1f %-22s %7.1f %7.1f %7.1f %6.2f %6.2f %6.3f %s %s" \
        [dict get $row name] [dict get $row input] [dict get $row near] [dict get $row far] \
        [dict get $row BUFx8_ASAP7_75t_L] [dict get $row BUFx12f_ASAP7_75t_L] [dict get $row loads] [join $cell_text ,] \
        [dict get $row spread] [dict get $row farthest] $routed [expr {$routed / max(1.0, [dict get $row farthest])}] \
        {*}$layer_lengths $low [join $via_text ,] [dict get $row resistance] [dict get $row wire_ohms] [dict get $row via_ohms] \
        [dict get $row capacitance] [expr {[dict get $row resistance] / $routed}] [expr {[dict get $row capacitance] / $routed}] \
        [dict get $row main] [dict get $row far_pin]]
}
close $out
puts "wrote $report with [llength $rows] pieces"
