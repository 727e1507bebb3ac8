source flow/common.tcl

# the released database is read from the flow's build folder, and all that the change writes goes to its own
load_tree_stage final
set block [ord::get_db_block]
set base_dir $build_dir
set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports
set prefix $build_dir/reports/eco
set change_list $::env(ECO_CHANGES)
lassign [split $signal_layers -] bottom_layer top_layer

# worst slack of one corner over every path group
proc worst_slack {delay corner args} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -group_path_count 1 -digits 1 {*}$args }
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack} $text] { set value }]
    if {![llength $slacks]} { return "-" }
    tcl::mathfunc::min {*}$slacks
}

# timing of the base on its own extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/final.spef
}
read_checked_sdc $sdc_func
set figures {}
foreach corner {slow fast} {
    lappend figures setup_${corner}_before_ps [worst_slack max $corner] hold_${corner}_before_ps [worst_slack min $corner]
}

# pins of the design's own cells that the change moves, timed before and after
set moved_pins {}
foreach {match inst pin} [regexp -all -inline -line {^\s*connect\s+(\S+)\s+(\S+)\s+\S+} [read_text $change_list]] {
    if {![string match spare_* $inst]} { lappend moved_pins [string map {[ \\[ ] \\]} $inst/$pin] }
}
proc time_moved_pins {when} {
    if {![llength $::moved_pins]} return
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend ::figures moved_pins_${delay}_${corner}_${when}_ps [worst_slack $delay $corner -to [get_pins $::moved_pins]]
        }
    }
}
time_moved_pins before

# each net's wire as a sorted list of its shapes, to find the nets that the router moved
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_shapes $net] }
}

# every instance as placed, to prove that the change moves and resizes nothing
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# bus layer ranges hold for the session only, and the router also reroutes their neighbours
run_hook bus_layers
set_routing_adjustments

# the incremental router learns of changed nets through the database, so it starts before the edits
global_route -start_incremental

# change list
proc net_of {word} {
    set net [$::block findNet $word]
    if {$net ne "NULL"} { return $net }
    set slash [string last / $word]
    if {$slash > 0} {
        set inst [$::block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
    }
    stop "$::change_list: no net $word"
}
proc pin_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { stop "$::change_list: no instance $inst_name" }
    if {[string match spare_* $inst_name] && ![dict exists $::taken $inst_name]} {
        stop "$::change_list: $inst_name is a spare that no take line names"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stop "$::change_list: $inst_name has no pin $pin" }
    return $iterm
}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

set taken {}
set released {}
set touched {}
set created {}
set number 0
foreach line [split [read_text $change_list] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0]/[llength $words] {
        take/2 {
            set name [lindex $words 1]
            set inst [$block findInst $name]
            if {![regexp {^spare_i\d+_([a-z0-9]+)_\d+$} $name -> kind] || $kind eq "tielo" || $inst eq "NULL"} {
                stop "$change_list line $number: $name is not a spare cell"
            }
            if {[dict exists $taken $name]} { stop "$change_list line $number: $name is taken twice" }
            dict set taken $name $inst
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_i*_tie_* [$net getName]]} {
                    $net setDoNotTouch 0
                    dict set released [$net getName] $net
                }
            }
        }
        net/2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { stop "$change_list line $number: net $name exists already" }
            set net [odb::dbNet_create $block $name]
            dict set created $name $net
            touch $net
        }
        connect/4 {
            lassign $words - inst_name pin word
            set iterm [pin_of $inst_name $pin]
            set net [net_of $word]
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            touch $net
        }
        disconnect/3 {
            lassign $words - inst_name pin
            set iterm [pin_of $inst_name $pin]
            touch [$iterm getNet]
            $iterm disconnect
        }
        default {
            stop "$change_list line $number: cannot read '$line'"
        }
    }
}
if {![dict size $taken]} { stop "$change_list takes no spare" }

# dont_touch back on the taken spares and their tie nets
dict for {name inst} $taken { $inst setDoNotTouch 1 }
dict for {name net} $released { $net setDoNotTouch 1 }

# the change is metal only: no instance created, removed, resized or moved, no input left open,
# every new net driven once and read, and every spare outside the change still protected
proc check_edits {when} {
    set faults {}
    if {[llength [$::block getInsts]] != [dict size $::placed]} {
        lappend faults "[llength [$::block getInsts]] instances, the base has [dict size $::placed]"
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $::placed $name]} {
            lappend faults "$name is new"
        } elseif {$now ne [dict get $::placed $name]} {
            lappend faults "$name was [dict get $::placed $name] and is $now"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                lappend faults "input $name/[[$iterm getMTerm] getName] has no net"
            }
        }
        if {[string match spare_* $name] && ![dict exists $::taken $name] && ![$inst isDoNotTouch]} {
            lappend faults "spare $name lost its dont_touch"
        }
    }
    foreach net [$::block getNets] {
        if {[string match spare_i*_tie_* [$net getName]] && ![$net isDoNotTouch]} {
            lappend faults "tie net [$net getName] lost its dont_touch"
        }
    }
    dict for {name net} $::created {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$drivers != 1 || $loads < 1} { lappend faults "new net $name has $drivers drivers and $loads loads" }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        stop "$when: [llength $faults] faults in the edited database"
    }
}
check_edits "after the change list"

# the touched nets lose their wires and are routed again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# nets left without pin access on a routed block lose their wires too, and the route runs again
proc route {} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
                -output_drc ${::prefix}_drc.rpt -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} { stop "detailed route: $message" }
        set names [lmap {match name} [regexp -all -inline {net\s+(\S+)} $message] { set name }]
        puts "pin access failed on [llength $names] nets: $names"
        if {![llength $names]} { stop "detailed route: $message" }
        foreach name $names {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    stop "detailed route: pin access still fails after three attempts"
}
route
set violations [route_violations ${prefix}_drc.rpt]
for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read_text ${prefix}_drc.rpt]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    puts "routing [dict size $nets] nets again after $violations violations: [dict keys $nets]"
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route
    set violations [route_violations ${prefix}_drc.rpt]
}
global_connect
check_edits "after routing"

# nets whose wires changed though no pin of theirs did
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [wire_shapes $net] ne [dict get $wires_before $name]} {
        lappend rerouted $name
    }
}
set out [open ${prefix}_nets.rpt w]
puts $out "touched [dict size $touched]: [lsort [dict keys $touched]]"
puts $out "rerouted beyond them [llength $rerouted]: [lsort $rerouted]"
close $out

# taken spares, each with the farthest cell that it now shares a net with
set out [open ${prefix}_spares.rpt w]
set dbu [$block getDefUnits]
dict for {name inst} $taken {
    lassign [$inst getLocation] x y
    set reach 0
    set partner -
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_i*_tie_* [$net getName]]} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            lassign [$cell getLocation] other_x other_y
            set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
            if {$distance > $reach} {
                set reach $distance
                set partner [$cell getName]
            }
        }
    }
    puts $out [format "%-22s island %s at %.3f %.3f, farthest partner %.1f um (%s)" $name \
        [lindex [split $name _] 1] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reach $partner]
}
close $out

# the router's rule check and the wiring check
if {![file exists tools/eco/check.tcl]} { stop "no route check is set up for the change" }
source tools/eco/check.tcl
set check_violations [route_violations ${prefix}_check_drc.rpt]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# timing on extracted wires, as the flow's final report reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_checked_sdc $sdc_func
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
foreach corner {slow fast} {
    lappend figures setup_${corner}_after_ps [worst_slack max $corner] hold_${corner}_after_ps [worst_slack min $corner]
}
time_moved_pins after

# paths through the new nets and through the existing nets that gained or lost pins
set changed_nets [lmap name [dict keys $touched] {
    set net [$block findNet $name]
    if {[string match spare_i*_tie_* $name] || [$net getSigType] ne "SIGNAL" || [string match clknet* $name]} continue
    set name
}]
set out [open ${prefix}_paths.rpt w]
foreach {group nets} [list new [dict keys $created] touched $changed_nets] {
    set through [get_nets $nets]
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend figures ${group}_${delay}_${corner}_ps [worst_slack $delay $corner -through $through]
            with_output_to_variable paths {
                report_checks -through $through -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
            }
            puts $out "through the $group nets, corner $corner, $delay\n$paths"
        }
    }
}
close $out
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 > ${prefix}_hold.rpt

lappend figures spares_taken [dict size $taken] nets_created [dict size $created] nets_touched [dict size $touched] \
    nets_rerouted_beyond [llength $rerouted] router_violations $violations check_violations $check_violations \
    wiring_faults $wiring_faults seconds [expr {[clock seconds] - $stage_start}]
set out [open ${prefix}_summary.rpt w]
foreach {key value} $figures {
    puts $out [format "%-34s %s" $key $value]
}
close $out
puts [read_text ${prefix}_summary.rpt]
if {$violations > 0 || $check_violations > 0} { stop "the change leaves routing violations, see ${prefix}_check_drc.rpt" }
if {$wiring_faults > 0} { stop "the change leaves $wiring_faults wiring faults" }
