array set arg {
  top iarb
  out build/synth
  sdc constraints/func.sdc
  rtl {}
  params {}
  vt {LVT SLVT}
  threads 4
  effort medium
}
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> name value] || ![info exists arg($name)]} {
    error "synth.tcl: unknown word $word"
  }
  set arg($name) $value
}
if {[llength $arg(rtl)] == 0} {
  error "synth.tcl: no rtl files given"
}
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# libraries, slow corner
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $arg(vt) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $arg(vt) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop stays swappable for SDFH after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers
# keep every register by its rtl name until the outline is frozen, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
foreach pair $arg(params) {
  lappend params -parameter $pair
}
read_rtl -top $arg(top) {*}$params {*}$arg(rtl)

read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -effort $arg(effort) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/ends.txt
write_netlist $out/$arg(top).v
