# extracted wires of a routed DEF at the slow corner, as the bus plan check extracts them
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
# the layer table gives the vias their resistance, which the technology LEF leaves out, in the
# units of the libraries
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
