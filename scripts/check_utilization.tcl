source flow/settings.tcl

set def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} { set netlist $::env(CHECK_NETLIST) }
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

set failures {}
set lines {}
proc judge {ok message} {
    if {!$ok} { lappend ::failures $message }
}
proc say {message} {
    lappend ::lines $message
    puts $message
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area_of {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# cell and macro area of the synthesized netlist, as the floorplan sizes the core from it
set text [read [open $netlist]]
set modules [regexp -all -line {^\s*module\s} $text]
judge [expr {$modules == 1}] "$netlist holds $modules modules, the floorplan takes one flat module"
set netlist_cells 0.0
set netlist_macros 0.0
set unknown {}
foreach {line cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$cell in {module input output inout wire reg assign}} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        dict set unknown $cell 1
        continue
    }
    if {[$master isBlock]} {
        set netlist_macros [expr {$netlist_macros + [area_of $master]}]
    } else {
        set netlist_cells [expr {$netlist_cells + [area_of $master]}]
    }
}
judge [expr {[dict size $unknown] == 0}] "$netlist uses cells without a LEF view: [lrange [dict keys $unknown] 0 9]"
judge [expr {$netlist_cells > 0 && $netlist_macros > 0}] "$netlist gives no cell or macro area"

# outline by the floorplan's rule
set row_site [lindex [$block getRows] 0]
set row_site [expr {$row_site eq "" ? "NULL" : [$row_site getSite]}]
if {$row_site eq "NULL" || [$row_site getName] ne $site} {
    judge 0 "the layout has no rows of site $site"
    set site_width 0.054
    set row_height 0.270
} else {
    set site_width [expr {double([$row_site getWidth]) / $dbu}]
    set row_height [expr {double([$row_site getHeight]) / $dbu}]
}
# the small cases size their outline from their own netlist
set sizing_cells [expr {[info exists ::env(CHECK_SIZE_FROM)] && $::env(CHECK_SIZE_FROM) eq "netlist" ? $netlist_cells : $placed_cell_area}]
# the small cases were drawn at a start of their own
if {[info exists ::env(CHECK_START_UTILIZATION)]} { set utilization $::env(CHECK_START_UTILIZATION) }
set start_area [expr {($sizing_cells + $netlist_macros) / $utilization}]
set rows [expr {round(sqrt($start_area / $aspect_ratio) / $row_height)}]
set sites [expr {round($start_area / ($rows * $row_height) / $site_width)}]
set expected_core [list $core_margin $core_margin [expr {$core_margin + $sites * $site_width}] [expr {$core_margin + $rows * $row_height}]]
set expected_die [list 0 0 [expr {2 * $core_margin + $sites * $site_width}] [expr {2 * $core_margin + $rows * $row_height}]]

proc box_um {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {double($value) / $::dbu} }
}
proc same_box {actual expected} {
    foreach a $actual e $expected {
        if {abs(round($a * $::dbu) - round($e * $::dbu)) > 1} { return 0 }
    }
    return 1
}
proc box_text {box} {
    lassign $box x0 y0 x1 y1
    format "(%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1
}
# the DEF states no core, and the rows' extent, which the reader takes for it, ends above a macro row that
# stands on the south edge, so the rows must span the expected core from west to east and up to its north edge
set die [box_um [$block getDieArea]]
judge [same_box $die $expected_die] "die [box_text $die] is not [box_text $expected_die], computed from $netlist"
set rows [box_um [$block getCoreArea]]
lassign $rows row_x0 row_y0 row_x1 row_y1
lassign $expected_core core_x0 core_y0 core_x1 core_y1
judge [same_box [list $row_x0 $core_y0 $row_x1 $row_y1] $expected_core] \
    "rows span [box_text $rows], not the width and north edge of the core [box_text $expected_core], computed from $netlist"
judge [expr {$row_y0 >= $core_y0 - 0.001}] "rows reach below the core's south edge to y $row_y0"
set core $expected_core

# placed area by kind
set kinds {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set counts {cells 0 taps 0 fill 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + [area_of $master]}]
    dict incr counts $kind
}
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
proc share {area} { expr {100.0 * $area / $::core_area} }
set placed [expr {[dict get $kinds cells] + [dict get $kinds macros]}]

say "utilization of $def"
say [format "core %.3f x %.3f um, %.1f um2, die %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_area [lindex $die 2] [lindex $die 3]]
say [format "netlist %s: cells %.1f um2, macros %.1f um2, %.1f%% of this core (floorplan target %.0f%%)" $netlist \
    $netlist_cells $netlist_macros [share [expr {$netlist_cells + $netlist_macros}]] [expr {100 * $utilization}]]
say ""
say [format "%-20s %8s %10s %7s" kind count area_um2 core]
foreach kind {cells taps fill macros} {
    say [format "%-20s %8d %10.1f %6.1f%%" $kind [dict get $counts $kind] [dict get $kinds $kind] [share [dict get $kinds $kind]]]
}
say [format "%-20s %8s %10.1f %6.1f%%" "cells and macros" "" $placed [share $placed]]
say [format "%-20s %8s %10.1f %6.1f%%" "with taps and fill" "" [expr {$placed + [dict get $kinds taps] + [dict get $kinds fill]}] \
    [share [expr {$placed + [dict get $kinds taps] + [dict get $kinds fill]}]]]
say ""

foreach failure $failures {
    say "FAIL $failure"
}
say "check_utilization: [llength $failures] failed on $def"
if {$report ne ""} {
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
exit [expr {[llength $failures] ? 1 : 0}]
