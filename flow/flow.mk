FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/iarb.v
export FLOW_BUILD FLOW_NETLIST

ifndef PNR
include tools/pnr.mk
endif
OPENROAD ?= openroad

FLOW_SCRIPTS = flow/settings.tcl flow/common.tcl $(wildcard tools/hooks/*.tcl)
FLOW_LOGS = $(FLOW_BUILD)/logs

$(FLOW_BUILD)/1_floorplan.odb: flow/1_floorplan.tcl $(FLOW_NETLIST) constraints/func.sdc $(FLOW_SCRIPTS)
	mkdir -p $(FLOW_LOGS)
	$(PNR) -log $(FLOW_LOGS)/1_floorplan.log flow/1_floorplan.tcl

$(FLOW_BUILD)/2_pins.odb: flow/2_pins.tcl $(FLOW_BUILD)/1_floorplan.odb
	$(PNR) -log $(FLOW_LOGS)/2_pins.log flow/2_pins.tcl

$(FLOW_BUILD)/3_macros.odb: flow/3_macros.tcl $(FLOW_BUILD)/2_pins.odb
	$(PNR) -log $(FLOW_LOGS)/3_macros.log flow/3_macros.tcl

$(FLOW_BUILD)/4_grid.odb: flow/4_grid.tcl $(FLOW_BUILD)/3_macros.odb
	$(PNR) -log $(FLOW_LOGS)/4_grid.log flow/4_grid.tcl

$(FLOW_BUILD)/5_taps_scan.odb: flow/5_taps_scan.tcl $(FLOW_BUILD)/4_grid.odb
	$(PNR) -log $(FLOW_LOGS)/5_taps_scan.log flow/5_taps_scan.tcl

$(FLOW_BUILD)/6_global_place.odb: flow/6_global_place.tcl $(FLOW_BUILD)/5_taps_scan.odb
	$(PNR) -log $(FLOW_LOGS)/6_global_place.log flow/6_global_place.tcl

$(FLOW_BUILD)/7_detail_place.odb: flow/7_detail_place.tcl $(FLOW_BUILD)/6_global_place.odb
	$(PNR) -log $(FLOW_LOGS)/7_detail_place.log flow/7_detail_place.tcl

$(FLOW_BUILD)/reports/place_summary.rpt: flow/place_report.tcl $(FLOW_BUILD)/7_detail_place.odb
	$(PNR) -log $(FLOW_LOGS)/place_report.log flow/place_report.tcl

$(FLOW_BUILD)/7_detail_place.png: flow/picture.tcl $(FLOW_BUILD)/7_detail_place.odb
	PICTURE_DEF=$(FLOW_BUILD)/7_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/picture.log flow/picture.tcl

# the floorplan check passes the placed design and fails the small bad case
check_floorplan: $(FLOW_BUILD)/7_detail_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_BUILD)/7_detail_place.def $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check_floorplan_bad: scripts/check_floorplan.tcl tests/cases/floorplan_bad.def
	if CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed the bad case"; exit 1; fi

.PHONY: floorplan pins macros grid taps_scan global_place detail_place place_report place_picture flow_ci flow_place check_floorplan check_floorplan_bad
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pins: $(FLOW_BUILD)/2_pins.odb
macros: $(FLOW_BUILD)/3_macros.odb
grid: $(FLOW_BUILD)/4_grid.odb
taps_scan: $(FLOW_BUILD)/5_taps_scan.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
detail_place: $(FLOW_BUILD)/7_detail_place.odb
place_report: $(FLOW_BUILD)/reports/place_summary.rpt
place_picture: $(FLOW_BUILD)/7_detail_place.png
flow_ci: check_floorplan check_floorplan_bad
flow_place: place_report place_picture
