source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir
set mode_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set model_name [dict get [list func iarb_$corner shift iarb_shift_$corner] $mode]
set spef $handoff_dir/iarb_$corner.spef

foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# extracted wires and the views that do not depend on the corner or mode
if {$view eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    write_abstract_lef -bloat_occupied_layers $handoff_dir/iarb.lef
    write_verilog -remove_cells $fill_cells $handoff_dir/iarb.v
    exit
}

# the port budgets count from the extracted mean clock arrival, so the wires come before the constraints
read_spef $spef
set ::clock_tree_built 1

# constraints as signed off, written out resolved so that they source nothing
if {$view eq "sdc"} {
    read_checked_sdc $mode_sdc
    write_sdc $handoff_dir/[dict get {func iarb.sdc shift iarb_shift.sdc} $mode]
    exit
}

# the model is written from the constraints without their driving cells, since it would count the
# clock port's driver into every arc; one corner a session, or the fast view takes slow clock-to-output
set model_sdc $work_dir/${mode}_model.sdc
set copy [open $model_sdc w]
foreach line [split [read_text $mode_sdc] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
read_checked_sdc $model_sdc

# the router's timer counts two inputs of one gate on the same net as switching together, which
# sign-off's timer does not, so the hook has it time them one by one (5.1 ps on req2_valid)
run_hook timing_model
write_timing_model -library_name $model_name -cell_name iarb $handoff_dir/$model_name.lib
