source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set work [setting REACH_WORK build/busplan/reach]
set pieces_file [setting REACH_PIECES runs/bus_closure/pieces_w6.txt]
set report [setting REACH_REPORT runs/bus_closure/reach_extracted.txt]
set whatif_report [setting REACH_WHATIF runs/bus_closure/pieces_whatif_w6.txt]
file mkdir $work

# per-um figures: the layer table, and extraction's minimum-width wire with vias at the density of
# the routed pieces on W6 (5.7 vias per 10 um, 6.8 ohm/um); c as fitted on those pieces
set figures {
    table     {M4 {20.3 0.189} M5 {19.3 0.172} M6 {11.9 0.176} M7 {12.5 0.147}}
    extracted {M4 {24.8 0.217} M5 {25.8 0.210} M6 {18.7 0.228} M7 {19.3 0.220}}
}
set cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set data_loads {{SDFHx1_ASAP7_75t_L D} {SDFHx1_ASAP7_75t_L D} {SDFHx1_ASAP7_75t_L D} {AO21x1_ASAP7_75t_R A2}}
set lengths {}
for {set length 10} {$length <= 300} {incr length 5} {
    lappend lengths $length
}

# cases: id, driving cell, input transition (ps), R (ohm), C (fF), loads
set cases {}
proc add_case {key cell slew resistance capacitance loads} {
    lappend ::cases [list $key $cell $slew $resistance $capacitance $loads]
}
dict for {set layers} $figures {
    dict for {layer rc} $layers {
        lassign $rc r c
        foreach cell $cells {
            foreach load {repeater data} {
                set loads [expr {$load eq "repeater" ? [list [list $cell A]] : $data_loads}]
                foreach slew {60 100} {
                    if {$set eq "table" && ($slew != 60 || $load ne "repeater" || $cell eq "BUFx12f_ASAP7_75t_L")} continue
                    foreach length $lengths {
                        add_case [list reach $set $layer $cell $load $slew $length] $cell $slew \
                            [expr {$r * $length}] [expr {$c * $length}] $loads
                    }
                }
            }
        }
    }
}

# pieces of W6: own R and C as one line, then cut to a shorter spacing
set spacings {120 100 90 80 70 60}
set pieces {}
set channel [open $pieces_file r]
while {[gets $channel line] >= 0} {
    if {![string match bus_repeater_* $line]} continue
    lassign $line name slew - far - - - load_cells - farthest - - - - - - - - resistance - - capacitance
    set loads {}
    foreach entry [split $load_cells ,] {
        regexp {^(\d+)x(.*)_([LRS]+)$} $entry - count master vt
        set master ${master}_ASAP7_75t_$vt
        set pin [expr {[string match SDF* $master] ? "D" : [string match INV* $master] ? "A" : "A2"}]
        for {set i 0} {$i < $count} {incr i} {
            lappend loads [list $master $pin]
        }
    }
    lappend pieces [list $name $slew $far $farthest $resistance $capacitance]
    add_case [list piece $name BUFx4_ASAP7_75t_L 0] BUFx4_ASAP7_75t_L $slew $resistance $capacitance $loads
    foreach spacing $spacings {
        set scale [expr {min(1.0, double($spacing) / $farthest)}]
        foreach cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
            add_case [list piece $name $cell $spacing] $cell $slew [expr {$resistance * $scale}] [expr {$capacitance * $scale}] $loads
        }
    }
}
close $channel

# netlist and parasitics: each case is an input port, its driver, a line of 2 um sections and its loads
set verilog [open $work/reach.v w]
set spef [open $work/reach.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set ports {}
set body {}
set index 0
foreach case $cases {
    lassign $case key cell slew resistance capacitance loads
    set port in_$index
    set net line_$index
    lappend ports $port
    lappend body "  $cell driver_$index (.A($port), .Y($net));"
    set load_pins {}
    set number 0
    foreach load $loads {
        lassign $load master pin
        set inst load_${index}_$number
        lappend body "  $master $inst (.$pin\($net));"
        lappend load_pins $inst:$pin
        incr number
    }
    set sections [expr {max(4, int(ceil($resistance / 40.0)))}]
    puts $spef "*D_NET $net $capacitance\n*CONN\n*I driver_$index:Y O"
    foreach pin $load_pins {
        puts $spef "*I $pin I"
    }
    puts $spef "*CAP"
    set piece_c [expr {$capacitance / $sections}]
    set count 0
    for {set node 0} {$node <= $sections} {incr node} {
        set share [expr {$node == 0 || $node == $sections ? $piece_c / 2 : $piece_c}]
        puts $spef "[incr count] $net:$node $share"
    }
    puts $spef "*RES"
    set count 0
    puts $spef "[incr count] driver_$index:Y $net:0 0.001"
    for {set node 1} {$node <= $sections} {incr node} {
        puts $spef "[incr count] $net:[expr {$node - 1}] $net:$node [expr {$resistance / $sections}]"
    }
    foreach pin $load_pins {
        puts $spef "[incr count] $net:$sections $pin 0.001"
    }
    puts $spef "*END\n"
    incr index
}
close $spef
puts $verilog "module reach ([join $ports ", "]);"
puts $verilog "  input [join $ports ", "];"
puts $verilog [join $body \n]
puts $verilog "endmodule"
close $verilog

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $work/reach.v
link_design reach
read_spef $work/reach.spef
set index 0
foreach case $cases {
    set_input_transition [lindex $case 2] [get_ports in_$index]
    incr index
}

proc far_slew {index count} {
    set worst 0.0
    for {set number 0} {$number < $count} {incr number} {
        set pin [sta::find_pin load_${index}_$number/[lindex [lindex [lindex $::cases $index] 5] $number 1]]
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
        }
    }
    return $worst
}
set results {}
set index 0
foreach case $cases {
    dict set results [lindex $case 0] [far_slew $index [llength [lindex $case 5]]]
    incr index
}

# longest length within a bound, between the sweep's points
proc reach_of {set layer cell load slew bound} {
    set previous_length 0
    set previous_slew 0.0
    foreach length $::lengths {
        set value [dict get $::results [list reach $set $layer $cell $load $slew $length]]
        if {$value > $bound} {
            if {$previous_length == 0} { return "<10" }
            return [format %.0f [expr {$previous_length + ($bound - $previous_slew) / ($value - $previous_slew) * ($length - $previous_length)}]]
        }
        set previous_length $length
        set previous_slew $value
    }
    return ">300"
}
proc short {cell} { regsub {_ASAP7_75t_L} $cell {} }

set out [open $report w]
puts $out "# generated by scripts/busplan/reach_table.tcl from the SS LVT Liberty, per-um figures as set in the script, and $pieces_file"
puts $out "# reach in um: longest piece whose far-end transition stays within the bound, on the static timer (line in 2 um sections, loads at its far end)"
puts $out "# repeater: the next repeater of the same cell; data: three SDFHx1_ASAP7_75t_L D pins and AO21x1_ASAP7_75t_R A2"
puts $out ""
puts $out "per-um figures (r ohm/um, c fF/um)"
dict for {set layers} $figures {
    puts $out [format "  %-10s %s" $set [join [lmap {layer rc} $layers { format "%s %.1f %.3f" $layer {*}$rc }] ", "]]
}
puts $out ""
puts $out "layer table, 60 ps in, repeater load"
puts $out [format "  %-5s %-9s %8s %8s %14s" layer cell "100 ps" "85 ps" "150 um piece"]
foreach layer {M4 M5 M6 M7} {
    foreach cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
        puts $out [format "  %-5s %-9s %8s %8s %11.1f ps" $layer [short $cell] [reach_of table $layer $cell repeater 60 100] \
            [reach_of table $layer $cell repeater 60 85] [dict get $results [list reach table $layer $cell repeater 60 150]]]
    }
}
puts $out ""
puts $out "extracted figures with vias: reach (um) within 100 ps / 85 ps"
puts $out [format "  %-5s %-9s %14s %14s %14s %14s" layer cell "repeater 60" "repeater 100" "data 60" "data 100"]
foreach layer {M4 M5 M6 M7} {
    foreach cell $cells {
        set fields {}
        foreach load {repeater data} {
            foreach slew {60 100} {
                lappend fields "[reach_of extracted $layer $cell $load $slew 100] / [reach_of extracted $layer $cell $load $slew 85]"
            }
        }
        puts $out [format "  %-5s %-9s %14s %14s %14s %14s" $layer [short $cell] {*}$fields]
    }
}
close $out

set out [open $whatif_report w]
puts $out "# generated by scripts/busplan/reach_table.tcl from $pieces_file (each piece's own extracted R and C as one line, its own loads and input transition)"
puts $out "# line: far-end transition of that line with the piece's BUFx4; measured: the timer on the extracted tree"
puts $out "# x4@s, x8@s: the piece cut to a spacing of s um (R and C scaled by s over its Manhattan reach, where shorter), far-end transition in ps"
set header [format "%-17s %6s %8s %6s %6s" repeater reach measured line ratio]
foreach spacing $spacings {
    append header [format " %7s %7s" x4@$spacing x8@$spacing]
}
puts $out $header
foreach piece $pieces {
    lassign $piece name slew far farthest
    set line [dict get $results [list piece $name BUFx4_ASAP7_75t_L 0]]
    set text [format "%-17s %6.1f %8.1f %6.1f %6.2f" $name $farthest $far $line [expr {$far / $line}]]
    foreach spacing $spacings {
        foreach cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
            append text [format " %7.1f" [dict get $results [list piece $name $cell $spacing]]]
        }
    }
    puts $out $text
}
close $out
puts "wrote $report and $whatif_report, [llength $cases] lines timed"
