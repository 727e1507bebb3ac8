source flow/common.tcl

read_libraries
read_db $build_dir/4_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# each flop with a scan twin is rebuilt as that twin under its own name, so D, CLK and QN keep their nets
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "$swapped flops swapped for scan flops"
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQN}]]
if {$left} { stop "$left flops have no scan twin" }

global_connect
check_supplies 5_taps_scan -floorplanning

save_stage 5_taps_scan
