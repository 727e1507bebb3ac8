source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# extracted wires; the kit has one set of extraction rules, so each corner's file holds the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/iarb_$corner.spef

# the model is written from the constraints without their driving cells, since it would count the
# clock port's driver into every arc; one corner a session, or the fast view takes slow clock-to-output
set model_sdc $build_dir/reports/handoff_model.sdc
set source [open $sdc_func]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_checked_sdc $model_sdc
read_spef $handoff_dir/iarb_$corner.spef
write_timing_model -library_name iarb_$corner $handoff_dir/iarb_$corner.lib

# views that do not depend on the corner, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/iarb.lef
    read_checked_sdc $sdc_func
    read_spef $handoff_dir/iarb_$corner.spef
    write_sdc $handoff_dir/iarb.sdc
    write_verilog -remove_cells $fill_cells $handoff_dir/iarb.v
}
