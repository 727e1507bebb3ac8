source flow/common.tcl

read_db $build_dir/3_macros.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails on M1 and M2, straps on M5 to M9 and block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 and V8 arrays break the cut spacing rules, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, where M5 straps reach each macro's M4 supply pins, and M6 and M7 straps over it take its current up to M8
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $strap_macro_pitch -offset [expr {$strap_macro_pitch / 4}]
add_pdn_stripe -grid macros -layer M6 -width $strap_m6_width -pitch $strap_macro_m6_pitch -offset [expr {$strap_macro_m6_pitch / 4}]
add_pdn_stripe -grid macros -layer M7 -width $strap_m7_width -pitch $strap_macro_m7_pitch -offset [expr {$strap_macro_m7_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

set failed_vias $build_dir/reports/4_grid_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
    stop "pdngen left vias out, see $failed_vias"
}
check_supplies 4_grid -floorplanning

# both rails on M9 over every register file
set block [ord::get_db_block]
set bare {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set over 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
                if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
                    set over 1
                }
            }
        }
        if {!$over} { lappend bare "[$inst getName] $net" }
    }
}
if {[llength $bare]} {
    stop "register files without an M9 strap of a rail over them: $bare"
}

save_stage 4_grid
