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

# a register file that the M9 pattern crosses with one rail only gets a strap of the other rail over it,
# drawn into the database after pdngen, which takes a single strap beside a pattern on one layer without
# drawing it; the pattern, and with it the supply pins that the chip's grid lands on, stays that of release 2.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
proc rail_wires {net layer} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} { lappend found $wire }
        }
    }
    return $found
}
set half [expr {round($strap_top_width * $dbu / 2)}]
set extra_straps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 [[$inst getBBox] xMin]
    set x1 [[$inst getBBox] xMax]
    foreach rail {VDD VSS} {
        set over 0
        foreach wire [rail_wires $rail $m9] {
            if {[$wire xMin] < $x1 && [$wire xMax] > $x0} { set over 1 }
        }
        if {$over} continue

        # the middle of the widest gap between straps over the file, at least the wide-metal spacing of
        # M9 (1.0 um beside a strap wider than 1 um) from either neighbour or inside the core's edge
        set spacing [expr {round(1.08 * $dbu)}]
        set edges [list [[$block getCoreArea] xMin]]
        foreach wire [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [concat [rail_wires VDD $m9] [rail_wires VSS $m9]]] {
            lappend edges [expr {[$wire xMin] - $spacing}] [expr {[$wire xMax] + $spacing}]
        }
        lappend edges [[$block getCoreArea] xMax]
        set best_room -1
        foreach {low high} $edges {
            set middle [expr {($low + $high) / 2}]
            if {$high - $low - 2 * $half > $best_room && $middle > $x0 && $middle < $x1} {
                set best_room [expr {$high - $low - 2 * $half}]
                set centre $middle
            }
        }
        if {$best_room < 0} { stop "no room for a $rail strap on M9 over [$inst getName]" }

        # the strap spans the pattern's straps, with a via at every M8 strap of its rail that it crosses
        set pattern [lindex [rail_wires $rail $m9] 0]
        set swire [lindex [[$block findNet $rail] getSWires] 0]
        odb::dbSBox_create $swire $m9 [expr {$centre - $half}] [$pattern yMin] [expr {$centre + $half}] [$pattern yMax] STRIPE
        set via ""
        foreach wire [[lindex [[$block findNet $rail] getSWires] 0] getWires] {
            if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "M8"} {
                set via [$wire getBlockVia]
                break
            }
        }
        if {$via eq ""} { stop "no M8 to M9 via on $rail to copy" }
        # pdngen ends an M8 strap at the last M9 strap that it meets, so a short one is drawn on to the new strap
        set vias 0
        foreach wire [rail_wires $rail $m8] {
            if {[$wire xMax] < $centre + $half && [$wire xMax] > $centre - 20 * $half} {
                odb::dbSBox_create $swire $m8 [$wire xMin] [$wire yMin] [expr {$centre + $half}] [$wire yMax] STRIPE
            } elseif {[$wire xMin] > $centre - $half && [$wire xMin] < $centre + 20 * $half} {
                odb::dbSBox_create $swire $m8 [expr {$centre - $half}] [$wire yMin] [$wire xMax] [$wire yMax] STRIPE
            } elseif {[$wire xMin] > $centre - $half || [$wire xMax] < $centre + $half} {
                continue
            }
            odb::dbSBox_create $swire $via $centre [expr {([$wire yMin] + [$wire yMax]) / 2}] STRIPE
            incr vias
        }

        # and is a supply pin like the pattern's
        set bpin [odb::dbBPin_create [$block findBTerm $rail]]
        odb::dbBox_create $bpin $m9 [expr {$centre - $half}] [$pattern yMin] [expr {$centre + $half}] [$pattern yMax]
        $bpin setPlacementStatus FIRM
        lappend extra_straps [format "%s %s x %.3f um, %d vias" [$inst getName] $rail [expr {double($centre) / $dbu}] $vias]
    }
}
puts "extra M9 straps: [join $extra_straps {; }]"
check_supplies 4_grid -floorplanning

# both rails on M9 over every register file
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
