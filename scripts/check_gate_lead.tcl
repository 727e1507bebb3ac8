source flow/settings.tcl

foreach name {GATE_LEAD_LAYOUT GATE_LEAD_SPEF GATE_LEAD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set layout $::env(GATE_LEAD_LAYOUT)
set spef $::env(GATE_LEAD_SPEF)
set report $::env(GATE_LEAD_REPORT)
set edit [expr {[info exists ::env(GATE_LEAD_EDIT)] ? $::env(GATE_LEAD_EDIT) : ""}]

# the lead is paid from the gate's enable path, and 150 ps is 15% of the 1 GHz period
set bound 150.0
if {[info exists ::env(GATE_LEAD_BOUND_PS)] && $::env(GATE_LEAD_BOUND_PS) ne ""} {
    set bound $::env(GATE_LEAD_BOUND_PS)
}

foreach file [list $layout $spef] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}

# slow corner
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
suppress_message STA 1122
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# a bad case edits the design in memory before it is timed
if {$edit ne ""} {
    source $edit
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set failures {}
proc judge {ok message} {
    if {!$ok} { lappend ::failures $message }
}
proc plain {name} {
    string map {\\ {}} $name
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late rising arrival in ps, or an empty string where the pin has no clock
proc clock_arrival {pin} {
    if {$pin eq "NULL" || ![llength [get_property $pin clocks]]} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} { return "" }
    return $arrival
}

# clock pins that a gate's output reaches through the tree's buffers and inverters
proc fed_pins {gate} {
    set registers {}
    set others {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [sta_pin $iterm]
                set load [$iterm getInst]
                set cell [sta::find_instance [$load getName]]
                if {$pin eq "NULL" || $cell eq "NULL"} {
                    lappend others [plain [$load getName]]/[[$iterm getMTerm] getName]
                    continue
                }
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                    continue
                }
                # a register file's wclk has only setup and hold checks and no arc to an output, so the
                # timer does not count it as a register clock, and macro clock pins are taken as they are
                set master [$load getMaster]
                if {[string match ICG* [$master getName]]} {
                    lappend others [get_full_name $pin]
                } elseif {[get_property $pin is_register_clock] || ([$master isBlock] && [get_property $pin is_clock])} {
                    lappend registers $pin
                } else {
                    lappend others [get_full_name $pin]
                }
            }
        }
        set nets $next
    }
    list $registers $others
}

# gates and spares
set gates {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set open [expr {[[$inst findITerm GCLK] getNet] eq "NULL"}]
    if {$open && [regexp {^spare_i\d+_icg} [$inst getName]]} {
        lappend spares [$inst getName]
    } else {
        lappend gates $inst
    }
}
judge [expr {[llength $gates] > 0}] "the layout has no clock gate"

set rows {}
set worst ""
set worst_gate ""
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name [plain [$gate getName]]
    set unit [lindex [split $name .] 0]
    set gate_arrival [clock_arrival [sta_pin [$gate findITerm CLK]]]
    if {$gate_arrival eq ""} {
        judge 0 "$name: cannot read the clock arrival at its CLK pin"
    }
    if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
        judge 0 "$name feeds no register, its GCLK is open"
        lappend rows [list $name $unit 0 $gate_arrival "" "" FAIL]
        continue
    }

    lassign [fed_pins $gate] registers others
    foreach other $others {
        judge 0 "$name drives $other, which is neither a register's clock pin nor a clock buffer"
    }
    if {![llength $registers]} {
        judge 0 "$name feeds no register"
        lappend rows [list $name $unit 0 $gate_arrival "" "" FAIL]
        continue
    }
    set total 0.0
    set unread {}
    foreach pin $registers {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            lappend unread [get_full_name $pin]
            continue
        }
        set total [expr {$total + $arrival}]
    }
    judge [expr {![llength $unread]}] "$name: cannot read the clock arrival at [llength $unread] of the\
        [llength $registers] clock pins that it feeds ([lindex $unread 0] first)"
    if {[llength $unread] || $gate_arrival eq ""} {
        lappend rows [list $name $unit [llength $registers] $gate_arrival "" "" FAIL]
        continue
    }

    set mean [expr {$total / [llength $registers]}]
    set lead [expr {$mean - $gate_arrival}]
    set ok [expr {$lead <= $bound && ![llength $others]}]
    set fed [expr {[llength $registers] == 1 ? "its register" : "its [llength $registers] registers"}]
    judge [expr {$lead <= $bound}] [format "%s leads %s by %.1f ps, over the bound of %.0f ps" $name $fed $lead $bound]
    lappend rows [list $name $unit [llength $registers] $gate_arrival $mean $lead [expr {$ok ? "pass" : "FAIL"}]]
    if {$worst eq "" || $lead > $worst} {
        set worst $lead
        set worst_gate $name
    }
}

# table
proc ps {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}
set lines {}
lappend lines "clock gate lead at the slow corner, late rising arrivals in ps, bound [format %.0f $bound] ps"
lappend lines "layout $layout"
lappend lines "parasitics $spef"
lappend lines ""
lappend lines [format "%-44s %-7s %9s %8s %8s %7s  %s" gate unit registers gate_ps mean_ps lead_ps verdict]
foreach row $rows {
    lassign $row name unit count gate_arrival mean lead verdict
    lappend lines [format "%-44s %-7s %9d %8s %8s %7s  %s" $name $unit $count [ps $gate_arrival] [ps $mean] [ps $lead] $verdict]
}
lappend lines ""
lappend lines "left out: [llength $spares] spare clock gates, GCLK open"
foreach spare [lsort $spares] {
    lappend lines "  $spare"
}
lappend lines ""
set summary [format "%d clock gates, worst lead %s ps (%s), bound %.0f ps, %d spares left out" \
    [llength $gates] [ps $worst] [expr {$worst_gate eq "" ? "none" : $worst_gate}] $bound [llength $spares]]
lappend lines $summary
foreach failure $failures {
    lappend lines "FAIL $failure"
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out

foreach failure $failures {
    puts "FAIL $failure"
}
puts "gate lead: $summary"
if {[llength $failures]} {
    exit 1
}
puts "gate lead check passed"
