proc plan_fail {doc message} {
    error "bus plan $doc: $message"
}

# rows of the first list-table in a section, heading row first
proc plan_table {doc text heading columns} {
    set lines [split $text \n]
    set start -1
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[lindex $lines $index] eq $heading && [regexp {^-+$} [lindex $lines $index+1]]} {
            set start [expr {$index + 2}]
            break
        }
    }
    if {$start < 0} { plan_fail $doc "no section '$heading'" }

    set table -1
    for {set index $start} {$index < [llength $lines] - 1} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\S} $line] && [regexp {^[-=~]+$} [lindex $lines $index+1]]} break
        if {$line eq ".. list-table::"} {
            set table $index
            break
        }
    }
    if {$table < 0} { plan_fail $doc "section '$heading' has no list-table" }

    set rows {}
    set row {}
    set cell ""
    set open 0
    foreach line [lrange $lines $table+1 end] {
        if {[regexp {^\S} $line]} break
        if {[regexp {^   \* - (.*)$} $line -> first]} {
            if {$open} { lappend rows [concat $row [list $cell]] }
            set row {}
            set cell $first
            set open 1
        } elseif {[regexp {^     - (.*)$} $line -> next]} {
            lappend row $cell
            set cell $next
        } elseif {[regexp {^       (\S.*)$} $line -> more]} {
            append cell " $more"
        } elseif {[regexp {^   :} $line] || [string trim $line] eq ""} {
            continue
        } else {
            plan_fail $doc "section '$heading': can't read table line '$line'"
        }
    }
    if {$open} { lappend rows [concat $row [list $cell]] }

    if {[lindex $rows 0] ne $columns} {
        plan_fail $doc "section '$heading': columns are '[join [lindex $rows 0] {|}]', expected '[join $columns {|}]'"
    }
    foreach row [lrange $rows 1 end] {
        if {[llength $row] != [llength $columns]} {
            plan_fail $doc "section '$heading': row '[lindex $row 0]' has [llength $row] cells, expected [llength $columns]"
        }
    }
    if {[llength $rows] < 2} { plan_fail $doc "section '$heading': the table has no rows" }
    lrange $rows 1 end
}

# "M4, M5" or "M5 to M7", or both mixed
proc plan_layers {doc text} {
    set layers {}
    foreach item [split $text ,] {
        set item [string trim $item]
        if {[regexp {^M(\d+) to M(\d+)$} $item -> low high] && $low <= $high} {
            for {set level $low} {$level <= $high} {incr level} { lappend layers M$level }
        } elseif {[regexp {^M\d+$} $item]} {
            lappend layers $item
        } else {
            plan_fail $doc "can't read layer '$item' in '$text'"
        }
    }
    lsort -dictionary -unique $layers
}

proc plan_number {doc text what} {
    set text [string trim $text]
    if {![string is double -strict $text] || $text < 0} { plan_fail $doc "$what '$text' is not a number" }
    expr {double($text)}
}

# "BUFx4_ASAP7_75t_L every 150 um, 492 (10%)", the tolerance in percent or in cells, or with a spacing
# for each direction, "BUFx4_ASAP7_75t_L every 100 um east-west and 150 um north-south, 492 (10%)";
# a trailing "repair R" bounds what other buffers may give the long bits, and "east-west first" after the
# spacings places a chain along its east-west run before its north-south one
proc plan_repeaters {doc text} {
    set text [string trim $text]
    set repair 0
    regexp {^(.*), repair ([0-9,]+)$} $text -> text repair
    set order north-south
    if {[regexp {^(.*), (east-west|north-south) first(, .*)$} $text -> head order tail]} { set text $head$tail }
    if {[regexp {^(\S+) every ([0-9.]+) um east-west and ([0-9.]+) um north-south, ([0-9,]+) \(([0-9.]+)(%?)\)$} $text -> cell east_west spacing count tolerance percent]} {
    } elseif {[regexp {^(\S+) every ([0-9.]+) um, ([0-9,]+) \(([0-9.]+)(%?)\)$} $text -> cell spacing count tolerance percent]} {
        set east_west $spacing
    } else {
        plan_fail $doc "can't read repeaters '$text', expected 'CELL every S um, N (T%)', 'CELL every S um, N (T)' or 'CELL every E um east-west and S um north-south, N (T)', each with an optional ', repair R'"
    }
    set spacing [plan_number $doc $spacing "repeater spacing"]
    set east_west [plan_number $doc $east_west "east-west repeater spacing"]
    set count [string map {, ""} $count]
    set repair [string map {, ""} $repair]
    set tolerance [plan_number $doc $tolerance "repeater tolerance"]
    if {$spacing <= 0 || $east_west <= 0} { plan_fail $doc "repeater spacing in '$text' is zero" }
    set slack [expr {$percent eq "%" ? $count * $tolerance / 100.0 : $tolerance}]
    dict create repeater_cell $cell repeater_spacing $spacing repeater_spacing_ew $east_west repeater_order $order \
        repeater_weight [expr {$spacing / $east_west}] repeater_count $count repeater_repair $repair \
        repeater_tolerance $tolerance repeater_tolerance_unit [expr {$percent eq "%" ? "percent" : "absolute"}] \
        repeater_min [expr {max(0, int(ceil($count - $slack - 1e-9)))}] repeater_max [expr {int(floor($count + $slack + 1e-9))}]
}

proc read_bus_plan {doc} {
    if {[catch {open $doc} channel]} { plan_fail $doc "can't open it" }
    set text [read $channel]
    close $channel

    set buses {}
    foreach row [plan_table $doc $text Buses {Bus Width {From, to} {Route (um)} {Station at the end} Layers Repeaters {Delay (ps)} Share}] {
        lassign $row name width from route station layers repeaters delay share
        if {[dict exists $buses $name]} { plan_fail $doc "bus '$name' is listed twice" }
        set bus [dict create width $width from $from route $route station $station \
            layers [plan_layers $doc $layers] delay $delay share $share \
            budget [expr {[regexp {^of (\d+) ps$} $share -> budget] ? $budget : ""}]]
        dict set buses $name [dict merge $bus [plan_repeaters $doc $repeaters]]
    }

    set stations {}
    foreach row [plan_table $doc $text Stations {Station Registers {Box (um)}}] {
        lassign $row name registers box
        if {[dict exists $stations $name]} { plan_fail $doc "station '$name' is listed twice" }
        set patterns [lmap pattern [split $registers ,] { string trim $pattern }]
        if {![llength $patterns] || "" in $patterns} { plan_fail $doc "station '$name' has an empty register pattern" }
        set coordinates [lmap value [regexp -all -inline {\S+} $box] { plan_number $doc $value "station '$name' box" }]
        if {[llength $coordinates] != 4} { plan_fail $doc "station '$name' box '$box' is not x0 y0 x1 y1" }
        lassign $coordinates x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1} { plan_fail $doc "station '$name' box '$box' is empty" }
        dict set stations $name [dict create registers $patterns box $coordinates]
    }

    set rules {}
    foreach row [plan_table $doc $text {Match rule} {Rule Value}] {
        lassign $row rule value
        dict set rules $rule $value
    }
    set known {{access layers} {access distance (um)}}
    foreach rule [dict keys $rules] {
        if {$rule ni $known} { plan_fail $doc "unknown match rule '$rule'" }
    }
    foreach rule $known {
        if {![dict exists $rules $rule]} { plan_fail $doc "match rule '$rule' is missing" }
    }
    set match [dict create access_layers [plan_layers $doc [dict get $rules {access layers}]] \
        access_distance [plan_number $doc [dict get $rules {access distance (um)}] "access distance"]]

    dict create buses $buses stations $stations match $match
}

# areas of the cells that the floorplan does not place, from the Floorplan section
proc read_plan_areas {doc} {
    if {[catch {open $doc} channel]} { plan_fail $doc "can't open it" }
    set text [read $channel]
    close $channel

    set areas {}
    foreach row [plan_table $doc $text Floorplan {Area Cells {Box (um)}}] {
        lassign $row name cells box
        if {[dict exists $areas $name]} { plan_fail $doc "area '$name' is listed twice" }
        set patterns [lmap pattern [split $cells ,] { string trim $pattern }]
        if {![llength $patterns] || "" in $patterns} { plan_fail $doc "area '$name' has an empty cell pattern" }
        set coordinates [lmap value [regexp -all -inline {\S+} $box] { plan_number $doc $value "area '$name' box" }]
        if {[llength $coordinates] != 4} { plan_fail $doc "area '$name' box '$box' is not x0 y0 x1 y1" }
        lassign $coordinates x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1} { plan_fail $doc "area '$name' box '$box' is empty" }
        dict set areas $name [dict create cells $patterns box $coordinates]
    }
    return $areas
}

# the part of the plan that the layout stages read: stations, match rule, and each bus's layers and repeater cell
# and spacing; the planned counts, delays and shares are for the checks alone
proc bus_plan_layout {plan} {
    set buses {}
    dict for {name bus} [dict get $plan buses] {
        dict set buses $name [dict filter $bus key layers repeater_cell repeater_spacing repeater_spacing_ew repeater_order]
    }
    dict set plan buses $buses
    return $plan
}
