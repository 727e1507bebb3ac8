source flow/common.tcl

set sdf $::env(SDF_FILE)
file mkdir [file dirname $sdf]

read_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# wires extracted as the hand-off extracts them, so the delays are those of the released views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $sdf].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_checked_sdc $sdc_func

# the router's hook writes the file with the delays of the asynchronous set and clear arcs, which the
# timing leaves out and the simulator needs
file delete $sdf
run_hook write_sdf
if {![file exists $sdf]} { stop "no delays were written to $sdf" }
