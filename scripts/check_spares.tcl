source flow/settings.tcl

set def $::env(CHECK_DEF)
set placed $::env(CHECK_PLACED_DEF)
set reach [expr {[info exists ::env(CHECK_REACH_UM)] ? $::env(CHECK_REACH_UM) : 30.0}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set changes [expr {[info exists ::env(CHECK_CHANGES)] ? $::env(CHECK_CHANGES) : ""}]

set failures {}
set lines {}
proc judge {ok message} {
    if {!$ok} { lappend ::failures $message }
}
proc say {message} {
    lappend ::lines $message
    puts $message
}

# spares as the spare stage placed them, read from its DEF as text
set channel [open $placed]
set text [read $channel]
close $channel
set expected {}
foreach {line name master x y orient} [regexp -all -inline -line \
        {^\s*-\s+(spare_i\d+_[a-z0-9]+_\d+)\s+(\S+)\s+\+\s+(?:FIRM|FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
    dict set expected $name [list $master $x $y [string map {FN MY FS MX FW MX90 FE MY90 N R0 S R180 W R90 E R270} $orient]]
}

# the plan's islands and mix
set per_island {}
foreach {master kind count} [concat $spare_mix $spare_tie] { dict set per_island $kind [list $master $count] }
set islands [expr {$spare_columns * $spare_rows}]
set planned 0
dict for {kind entry} $per_island { incr planned [lindex $entry 1] }
judge [expr {[dict size $expected] == $islands * $planned}] \
    "the placed design has [dict size $expected] spare and tie cells, the plan $islands islands of $planned"
for {set island 0} {$island < $islands} {incr island} {
    dict for {kind entry} $per_island {
        lassign $entry master count
        for {set n 0} {$n < $count} {incr n} {
            set name [format "spare_i%02d_%s_%d" $island $kind $n]
            if {![dict exists $expected $name]} {
                judge 0 "$name is not in the placed design"
            } elseif {[lindex [dict get $expected $name] 0] ne $master} {
                judge 0 "$name was placed as [lindex [dict get $expected $name] 0], the plan has $master"
            }
        }
    }
}

# an ECO's change list: the spares it takes, and the net that it gives each of their pins
set taken {}
set wanted {}
if {$changes ne ""} {
    if {[catch {open $changes} channel]} {
        judge 0 "cannot read the change list $changes"
    } else {
        foreach line [split [read $channel] \n] {
            set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
            switch -- [lindex $words 0]/[llength $words] {
                take/2 { dict set taken [lindex $words 1] 1 }
                connect/4 { dict set wanted [lrange $words 1 2] [lindex $words 3] }
                disconnect/3 { dict set wanted [lrange $words 1 2] "" }
            }
        }
        close $channel
    }
    judge [expr {[dict size $taken] > 0}] "the change list $changes takes no spare"
    foreach name [dict keys $taken] {
        if {![dict exists $expected $name] || [string match *_tielo_* $name]} {
            judge 0 "the change list takes $name, which is no spare of the placed design"
        }
    }
    foreach key [dict keys $wanted] {
        lassign $key name pin
        if {[string match spare_* $name] && ![dict exists $taken $name]} {
            judge 0 "the change list connects $name/$pin, but takes no $name"
        }
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a net of the change list, by its name or as the net on INST/PIN
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}
proc net_named {word} {
    set net [$::block findNet $word]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $word]] }
    if {$net ne "NULL"} { return $net }
    set slash [string last / $word]
    if {$slash <= 0} { return "" }
    set inst [find_inst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [$iterm getNet]
}

# each spare where it was placed, of its master, tied off on its island's tie cell, its outputs open;
# a pin of a taken spare that the change list names is on the net that the list gives instead
set moved 0
set resized 0
set loose 0
set driving 0
set unclocked 0
set listed 0
set miswired 0
set centres {}
dict for {name entry} $expected {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        judge 0 "$name is missing from the layout"
        continue
    }
    regexp {^(spare_i\d+)_([a-z0-9]+)_\d+$} $name -> island kind
    dict lappend centres $island [list $x $y]
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        if {$resized <= 5} { say "$name is [[$inst getMaster] getName], placed as $master" }
    }
    lassign [$inst getLocation] now_x now_y
    set now_orient [$inst getOrient]
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient || ![$inst isFixed]} {
        incr moved
        if {$moved <= 5} { say "$name stands at $now_x $now_y $now_orient [$inst getPlacementStatus], placed at $x $y $orient" }
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set by_list [expr {[dict exists $taken $name] && [dict exists $wanted [list $name $pin]]}]
        if {$by_list} {
            incr listed
            set word [dict get $wanted [list $name $pin]]
            set want [expr {$word eq "" ? "NULL" : [net_named $word]}]
            if {$want eq "" || $net ne $want} {
                incr miswired
                if {$miswired <= 5} {
                    say "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], the change list puts it on [expr {$word eq "" ? "no net" : $word}]"
                }
            }
        }
        if {$kind eq "flop" && $pin eq "CLK"} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                incr unclocked
                say "$name/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a net of the clock tree"
            }
            continue
        }
        if {$by_list} continue
        if {[$iterm isOutputSignal]} {
            if {$kind eq "tielo"} {
                if {$net eq "NULL" || ![string match ${island}_tie_* [$net getName]]} {
                    incr loose
                    say "$name/$pin does not drive a tie net of its island"
                }
            } elseif {$net ne "NULL"} {
                incr driving
                if {$driving <= 5} { say "$name/$pin drives [$net getName]" }
            }
            continue
        }
        if {$net eq "NULL" || ![string match ${island}_tie_* [$net getName]]} {
            incr loose
            if {$loose <= 5} { say "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of its island" }
            continue
        }
        set drivers [lmap candidate [$net getITerms] {
            expr {[$candidate isOutputSignal] ? [[$candidate getInst] getName] : [continue]}
        }]
        if {[llength $drivers] != 1 || ![string match ${island}_tielo_* [lindex $drivers 0]]} {
            incr loose
            if {$loose <= 5} { say "[$net getName] is driven by [join $drivers {, }], not one tie cell of $island" }
        }
    }
}
judge [expr {$moved == 0}] "$moved spare or tie cells moved since placement"
judge [expr {$resized == 0}] "$resized spare or tie cells changed master since placement"
judge [expr {$loose == 0}] "$loose spare pins are off their island's tie cell"
judge [expr {$driving == 0}] "$driving spare outputs drive a net"
judge [expr {$unclocked == 0}] "$unclocked spare flops are off the clock tree"
judge [expr {$miswired == 0}] "$miswired pins of taken spares are not on the nets that the change list gives"

# every standard cell within reach of an island's centre
set points {}
dict for {island members} $centres {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set worst 0
set worst_cell ""
set beyond 0
set cells 0
if {[llength $points]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
        if {$nearest > $reach * $dbu} { incr beyond }
    }
}
judge [expr {$cells > 0 && $beyond == 0}] [format "%d of %d cells lie farther than %.1f um from an island" $beyond $cells $reach]

say [format "check_spares: %d islands, %d spare and tie cells in the placed design" [dict size $centres] [dict size $expected]]
say [format "check_spares: moved %d, resized %d, off their tie %d, driving %d, flops off the tree %d" $moved $resized $loose $driving $unclocked]
if {$changes ne ""} {
    say [format "check_spares: %d spares taken by %s, %d of their pins connected by it, %d of those elsewhere" \
        [dict size $taken] $changes $listed $miswired]
}
say [format "check_spares: %d cells, worst %.1f um from an island (%s), limit %.1f um" $cells [expr {double($worst) / $dbu}] $worst_cell $reach]
foreach failure $failures { say "FAIL $failure" }
say [format "check_spares: %d failed on %s" [llength $failures] $def]
if {$report ne ""} {
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
exit [expr {[llength $failures] > 0}]
