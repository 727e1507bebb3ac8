source scripts/busplan/plan.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set estimate_file [setting BUS_ESTIMATE_REPORT build/busplan/estimate.txt]
set routed_file [setting BUS_ROUTED_REPORT build/busplan/routed.rpt]
set doc [setting BUS_ESTIMATE_DOC doc/bus_plan.rst]
set report [setting BUS_COMPARE_REPORT build/busplan/estimate_compare.txt]

set failures {}
set lines {}
proc say {message} {
    lappend ::lines $message
    puts $message
}
proc finish {} {
    foreach failure $::failures {
        say "FAIL $failure"
    }
    say [format "bus_estimate_compare: %d failed, %s against %s" [llength $::failures] $::estimate_file $::routed_file]
    file mkdir [file dirname $::report]
    set out [open $::report w]
    puts $out [join $::lines \n]
    close $out
    exit [expr {[llength $::failures] ? 1 : 0}]
}
proc give_up {message} {
    lappend ::failures $message
    finish
}

# the bound, from the plan
if {[catch {open $doc} channel]} { give_up "can't open $doc" }
set text [read $channel]
close $channel
if {[catch {plan_table $doc $text {Estimate and routed figure} {Bound Value}} rows]} { give_up $rows }
set bound {}
foreach row $rows {
    lassign $row name value
    if {![string is double -strict $value] || $value < 0} { give_up "bound '$name' in $doc is '$value', not a number" }
    dict set bound $name $value
}
foreach {name variable} {{relative error (%)} BUS_ESTIMATE_BOUND_PCT {absolute error (ps)} BUS_ESTIMATE_BOUND_PS} {
    if {![dict exists $bound $name]} { give_up "the bound '$name' is missing from $doc" }
    dict set bound $name [setting $variable [dict get $bound $name]]
}
set relative [dict get $bound {relative error (%)}]
set absolute [dict get $bound {absolute error (ps)}]

# a report's design, from its first line, and one column of its summary table by bus
proc read_report {file title column} {
    if {[catch {open $file} channel]} { give_up "can't open $file" }
    set rows [split [read $channel] \n]
    close $channel
    if {![regexp "^$title of (\\S+)\$" [lindex $rows 0] -> design]} { give_up "$file does not begin with '$title of'" }
    set header ""
    set values {}
    foreach row $rows {
        set cells [regexp -all -inline {\S+(?: \S+)*} $row]
        if {$header eq ""} {
            if {[lindex $cells 0] eq "bus" && $column in $cells} { set header $cells }
            continue
        }
        if {![llength $cells]} break
        if {[llength $cells] != [llength $header]} { give_up "$file: can't read the row '$row'" }
        set value [lindex $cells [lsearch -exact $header $column]]
        if {![string is double -strict $value]} { give_up "$file: $column of '[lindex $cells 0]' is '$value'" }
        dict set values [lindex $cells 0] $value
    }
    if {$header eq ""} { give_up "$file has no table with a $column column" }
    list $design $values
}
lassign [read_report $estimate_file "bus delay estimate" estimate_ps] estimated_design estimates
lassign [read_report $routed_file "bus plan check" worst_ps] routed_design routed

# both from one layout run
if {[file normalize [file dirname $estimated_design]] ne [file normalize [file dirname $routed_design]]} {
    give_up "the estimate reads $estimated_design and the check $routed_design, which are from different layouts"
}

say "estimate of $estimated_design against the check of $routed_design"
say [format "bound: %g%% of the routed figure or %g ps, whichever is larger" $relative $absolute]
say ""
set table {}
set names [dict keys $routed]
foreach name [dict keys $estimates] {
    if {$name ni $names} { lappend names $name }
}
foreach name $names {
    if {![dict exists $estimates $name]} {
        lappend failures "$name: no estimate in $estimate_file"
        continue
    }
    if {![dict exists $routed $name]} {
        lappend failures "$name: no routed figure in $routed_file"
        continue
    }
    set estimate [dict get $estimates $name]
    set figure [dict get $routed $name]
    set error [expr {$estimate - $figure}]
    set allowed [expr {max($relative * $figure / 100.0, $absolute)}]
    set within [expr {abs($error) <= $allowed}]
    if {!$within} {
        lappend failures [format "%s: estimate %.0f ps against %.0f ps routed, off by %+.0f ps, more than %.0f ps" $name $estimate $figure $error $allowed]
    }
    lappend table [list $name [format %.0f $estimate] [format %.0f $figure] [format %+.0f $error] \
        [format %+.0f%% [expr {$figure > 0 ? 100.0 * $error / $figure : 0}]] [format %.0f $allowed] [expr {$within ? "pass" : "FAIL"}]]
}

set header {bus estimate_ps routed_ps error_ps error bound_ps result}
set widths [lmap cell $header { string length $cell }]
foreach row $table {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
foreach row [concat [list $header] $table] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    say [string trimright [join $cells "  "]]
}
say ""
finish
