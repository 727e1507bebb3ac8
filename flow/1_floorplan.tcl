source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_checked_sdc $sdc_func
check_constraints 1_floorplan

# core from the frozen placed cell area and the netlist's macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($placed_cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set row_site $found }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
run_hook floorplan

set summary [open $build_dir/reports/1_floorplan.rpt w]
puts $summary [format "cell area %.1f um2 in the netlist, %.1f um2 placed at the freeze, macro area %.1f um2" $cell_area $placed_cell_area $macro_area]
puts $summary [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" $core_width $core_height $rows $sites $die_width $die_height]
puts $summary [format "utilization %.1f %% placed at the freeze, %.1f %% of the netlist, aspect %.2f" [expr {100 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
close $summary
puts [read [open $build_dir/reports/1_floorplan.rpt]]

save_stage 1_floorplan
