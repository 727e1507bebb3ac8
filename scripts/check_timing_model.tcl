source flow/settings.tcl

set side $::env(CHECK_SIDE)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/iarb_$corner.lib"}]
set block_results $work/timing_block_$corner.txt
file mkdir $work

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path: $channel" }
    set text [read $channel]
    close $channel
    return $text
}

# ports of the interface, with their budgets and groups
set clocks {}
set ports {}
foreach line [split [read_text $::env(CHECK_PORTS)] \n] {
    switch -- [lindex $line 0] {
        clock { dict set clocks [lindex $line 1] [lindex $line 2] }
        port { lappend ports [lrange $line 1 end] }
    }
}
if {![dict size $clocks] || ![llength $ports]} { fail "the port list $::env(CHECK_PORTS) names no clock or no port" }

# the model's clock latency, midway between its earliest and its latest register
set library [read_text $model]
proc tree_path {clock kind} {
    set start [string first "pin(\"$clock\")" $::library]
    if {$start < 0} { fail "the model has no pin $clock" }
    set end [string first "\n    pin(" $::library [expr {$start + 1}]]
    set text [string range $::library $start $end]
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[-0-9.e\]+)" $text -> value]} {
        fail "the model gives no $kind clock tree path for $clock"
    }
    return $value
}
set latency {}
dict for {clock period} $clocks {
    dict set latency $clock [expr {([tree_path $clock min] + [tree_path $clock max]) / 2.0}]
    puts [format "%s: model latency %.1f ps" $clock [dict get $latency $clock]]
}

proc port_objects {name width} {
    get_ports [expr {$width == 1 ? $name : "$name\[*\]"}]
}

# budgets count from the mean clock arrival that the model gives, on both sides alike
proc port_budgets {} {
    foreach port $::ports {
        lassign $port name direction width clock budget group
        if {$group eq "-"} continue
        set objects [port_objects $name $width]
        set arrival [dict get $::latency $clock]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max [expr {$budget + $arrival}] $objects
            set_input_delay -clock $clock -min $arrival $objects
        } else {
            set_output_delay -clock $clock -max [expr {$budget - $arrival}] $objects
            set_output_delay -clock $clock -min [expr {-$arrival}] $objects
        }
    }
}

# worst setup and hold slack of each group, from its inputs or to its outputs
proc group_slacks {} {
    set members {}
    foreach port $::ports {
        lassign $port name direction width clock budget group
        if {$group eq "-"} continue
        dict lappend members $group [list $name $width $direction]
    }
    set slacks {}
    dict for {group list} $members {
        set objects {}
        foreach member $list {
            lassign $member name width direction
            lappend objects {*}[port_objects $name $width]
        }
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths $way $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            dict set slacks $group $delay $worst
        }
    }
    return $slacks
}

read_lef $tech_lef
if {$side eq "block"} {
    # the routed netlist and its extracted wires, with the signed-off constraints but for the
    # drivers, which the model leaves out, and the port budgets, which both sides set alike
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty $lib
    }
    read_verilog $views/iarb.v
    link_design iarb
    read_spef $views/iarb_$corner.spef
    set block_sdc $work/timing_block.sdc
    set source [open $views/iarb.sdc]
    set copy [open $block_sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^set_(driving_cell|input_delay|output_delay) } $line]} { puts $copy $line }
    }
    close $source
    close $copy
    read_sdc $block_sdc
    set_clock_uncertainty 0 [all_clocks]
    port_budgets

    set out [open $block_results w]
    dict for {group slacks} [group_slacks] {
        puts $out [list $group [dict get $slacks max] [dict get $slacks min]]
    }
    close $out
    puts "block slacks written to $block_results"
    exit
}

# the model in a wrapper, as the chip instantiates it
read_lef $views/iarb.lef
read_liberty $model
set wrapper $work/timing_wrapper.v
set out [open $wrapper w]
set declarations {}
set connections {}
foreach port $ports {
    lassign $port name direction width
    lappend declarations [format "    %s %s%s" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
    lappend connections "        .$name\($name\)"
}
puts $out "module iarb_wrapper (\n[join [lmap port $ports { string cat "    " [lindex $port 0] }] ,\n]\n);\n[join $declarations ";\n"];\n"
puts $out "    iarb u_iarb (\n[join $connections ,\n]\n    );\nendmodule"
close $out
read_verilog $wrapper
link_design iarb_wrapper

dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
port_budgets
set_load 5.0 [all_outputs]

# the model's setup and hold checks carry the block's derates and its clock-to-output arcs do not,
# so the chip's own derates apply to the outputs; here they are the block's global ones
set derates 0
foreach line [split [read_text $views/iarb.sdc] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind value]} {
        set_timing_derate -$kind -cell_delay $value
        incr derates
    }
}
if {$derates != 2} { fail "$views/iarb.sdc gives $derates global derates, not an early and a late one" }

# comparison
# an optimistic model hides misses at the top, while a pessimistic one only costs margin, so the
# model may lie further below the block than above it
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_PS)] ? $::env(CHECK_TOLERANCE_PS) : 10.0}]
set pessimism [expr {[info exists ::env(CHECK_PESSIMISM_PS)] ? $::env(CHECK_PESSIMISM_PS) : $tolerance}]
set block [split [string trim [read_text $block_results]] \n]
set model_slacks [group_slacks]
set failures {}
set lines [list [format "%-10s %10s %10s %8s %10s %10s %8s" group {setup blk} {setup mdl} diff {hold blk} {hold mdl} diff]]
foreach entry $block {
    lassign $entry group block_setup block_hold
    if {![dict exists $model_slacks $group]} {
        lappend failures "the model has no group $group"
        continue
    }
    set row [list $group]
    foreach delay {max min} check {setup hold} block_slack [list $block_setup $block_hold] {
        set model_slack [dict get $model_slacks $group $delay]
        if {$block_slack eq "" || $model_slack eq ""} {
            lappend failures "$group: no $check path in the [expr {$block_slack eq "" ? "block" : "model"}]"
            lappend row - - -
            continue
        }
        set difference [expr {$model_slack - $block_slack}]
        lappend row [format %.1f $block_slack] [format %.1f $model_slack] [format %+.1f $difference]
        if {$difference > $tolerance || -$difference > $pessimism} {
            lappend failures [format "%s: %s slack %.1f ps in the model, %.1f ps in the block" $group $check $model_slack $block_slack]
        }
    }
    lappend lines [format "%-10s %10s %10s %8s %10s %10s %8s" {*}$row]
}
if {[llength $block] != [dict size $model_slacks]} {
    lappend failures "the block has [llength $block] port groups, the model [dict size $model_slacks]"
}
set report [open [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$work/timing_model.rpt"}] w]
puts $report "$model against the routed block, at most $tolerance ps above and $pessimism ps below, slacks in ps at the $corner corner without clock uncertainty"
puts $report [join $lines \n]
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts [join $lines \n]
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} { exit 1 }
puts "PASS the model's port slacks lie at most $tolerance ps above and $pessimism ps below the block's"
