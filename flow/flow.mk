FLOW_BUILD ?= build/flow
# the layout starts from the netlist of its base sources, and the reset ECO stage brings it to the sources
FLOW_NETLIST ?= $(BASE_SYNTH_DIR)/iarb.v
export FLOW_BUILD FLOW_NETLIST

ifndef PNR
include tools/pnr.mk
endif
OPENROAD ?= openroad

# the timing model's hook acts at hand-off only, so the layout does not depend on it
HANDOFF_HOOKS = tools/hooks/timing_model.tcl
FLOW_SCRIPTS = flow/settings.tcl flow/common.tcl $(filter-out $(HANDOFF_HOOKS),$(wildcard tools/hooks/*.tcl))
# the bus plan's tables and net queries set the stations, repeaters and layer ranges; the stamp takes only
# the part of the tables that the stages read, so an edit of the prose, of a planned count or of a share
# leaves the layout alone
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_TABLES = $(FLOW_BUILD)/bus_plan_tables.txt
BUS_PLAN_SCRIPTS = $(BUS_PLAN_TABLES) scripts/busplan/plan.tcl scripts/busplan/buses.tcl scripts/busplan/nets.tcl scripts/busplan/bits.tcl
$(BUS_PLAN_TABLES): FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' 'source scripts/busplan/plan.tcl' 'puts [bus_plan_layout [read_bus_plan $(BUS_PLAN_DOC)]]' > $@.tcl
	@tclsh $@.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FLOW_LOGS = $(FLOW_BUILD)/logs

# a stage reruns when its script, the shared settings, scripts and hooks, or its
# inputs change in content; the databases between stages change only when rebuilt
FLOW_TAG = $(subst /,_,$(FLOW_BUILD))
flow_stamp = $(call stamp,$(FLOW_TAG)_$(1))
$(eval $(call content_stamp,$(FLOW_TAG)_1_floorplan,flow/1_floorplan.tcl $(FLOW_NETLIST) constraints/func.sdc $(FLOW_SCRIPTS),$(FLOW_NETLIST)))
$(foreach stage,2_pins 3_macros 4_grid 5_taps_scan 7_detail_place 7_spares 11_fill,\
  $(eval $(call content_stamp,$(FLOW_TAG)_$(stage),flow/$(stage).tcl $(FLOW_SCRIPTS))))
$(eval $(call content_stamp,$(FLOW_TAG)_6_global_place,flow/6_global_place.tcl flow/stations.tcl flow/selects.tcl $(FLOW_SCRIPTS) $(BUS_PLAN_SCRIPTS),$(BUS_PLAN_TABLES)))
$(foreach stage,7_repeaters 8_cts 9_global_route,\
  $(eval $(call content_stamp,$(FLOW_TAG)_$(stage),flow/$(stage).tcl $(FLOW_SCRIPTS) $(BUS_PLAN_SCRIPTS),$(BUS_PLAN_TABLES))))
$(eval $(call content_stamp,$(FLOW_TAG)_10_detail_route,flow/10_detail_route.tcl flow/bus_reroute.tcl $(FLOW_SCRIPTS) $(BUS_PLAN_SCRIPTS),$(BUS_PLAN_TABLES)))
$(eval $(call content_stamp,$(FLOW_TAG)_12_repeater_eco,flow/12_repeater_eco.tcl flow/bus_reroute.tcl $(FLOW_SCRIPTS) $(BUS_PLAN_SCRIPTS),$(BUS_PLAN_TABLES)))
RESET_ECO_CHANGES := eco/reset_fix/changes.txt
RESET_ECO_BASE_SUM := eco/reset_fix/base.sha256
$(eval $(call content_stamp,$(FLOW_TAG)_13_reset_eco,flow/13_reset_eco.tcl flow/bus_reroute.tcl $(RESET_ECO_CHANGES) $(RESET_ECO_BASE_SUM) $(FLOW_SCRIPTS) $(BUS_PLAN_SCRIPTS),$(BUS_PLAN_TABLES)))

$(FLOW_BUILD)/1_floorplan.odb: $(call flow_stamp,1_floorplan)
	mkdir -p $(FLOW_LOGS)
	$(PNR) -log $(FLOW_LOGS)/1_floorplan.log flow/1_floorplan.tcl

$(FLOW_BUILD)/2_pins.odb: $(call flow_stamp,2_pins) $(FLOW_BUILD)/1_floorplan.odb
	$(PNR) -log $(FLOW_LOGS)/2_pins.log flow/2_pins.tcl

$(FLOW_BUILD)/3_macros.odb: $(call flow_stamp,3_macros) $(FLOW_BUILD)/2_pins.odb
	$(PNR) -log $(FLOW_LOGS)/3_macros.log flow/3_macros.tcl

$(FLOW_BUILD)/4_grid.odb: $(call flow_stamp,4_grid) $(FLOW_BUILD)/3_macros.odb
	$(PNR) -log $(FLOW_LOGS)/4_grid.log flow/4_grid.tcl

$(FLOW_BUILD)/5_taps_scan.odb: $(call flow_stamp,5_taps_scan) $(FLOW_BUILD)/4_grid.odb
	$(PNR) -log $(FLOW_LOGS)/5_taps_scan.log flow/5_taps_scan.tcl

$(FLOW_BUILD)/6_global_place.odb: $(call flow_stamp,6_global_place) $(FLOW_BUILD)/5_taps_scan.odb
	$(PNR) -log $(FLOW_LOGS)/6_global_place.log flow/6_global_place.tcl

$(FLOW_BUILD)/7_detail_place.odb: $(call flow_stamp,7_detail_place) $(FLOW_BUILD)/6_global_place.odb
	$(PNR) -log $(FLOW_LOGS)/7_detail_place.log flow/7_detail_place.tcl

$(FLOW_BUILD)/7_spares.odb: $(call flow_stamp,7_spares) $(FLOW_BUILD)/7_detail_place.odb
	$(PNR) -log $(FLOW_LOGS)/7_spares.log flow/7_spares.tcl

$(FLOW_BUILD)/7_repeaters.odb: $(call flow_stamp,7_repeaters) $(FLOW_BUILD)/7_spares.odb
	$(PNR) -log $(FLOW_LOGS)/7_repeaters.log flow/7_repeaters.tcl

$(FLOW_BUILD)/reports/place_summary.rpt: flow/place_report.tcl $(FLOW_BUILD)/7_repeaters.odb
	$(PNR) -log $(FLOW_LOGS)/place_report.log flow/place_report.tcl

$(FLOW_BUILD)/7_repeaters.png: flow/picture.tcl $(FLOW_BUILD)/7_repeaters.odb
	PICTURE_DEF=$(FLOW_BUILD)/7_repeaters.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/picture.log flow/picture.tcl

# the floorplan check passes the placed design and fails the small bad case
check_floorplan: $(FLOW_BUILD)/7_repeaters.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_BUILD)/7_repeaters.def $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# and the placed design with queue pair 0 turned against the rule
check_floorplan_bad: scripts/check_floorplan.tcl tests/cases/floorplan_bad.def $(FLOW_BUILD)/7_repeaters.odb
	if CHECK_DEF=tests/cases/floorplan_bad.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed the bad case"; exit 1; fi
	if CHECK_DEF=$(FLOW_BUILD)/7_repeaters.def CHECK_TURN='u_q0.u_ram0.u_macro u_q0.u_ram1.u_macro' \
	    $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/check_floorplan_turned.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a pair turned against the rule"; exit 1; fi
	grep -qF 'u_q0.u_ram0.u_macro is turned R180' $(FLOW_LOGS)/check_floorplan_turned.log || \
	    { echo "the turned pair failed for another reason"; exit 1; }

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/8_cts.odb: $(call flow_stamp,8_cts) $(FLOW_BUILD)/7_repeaters.odb
	$(PNR) -log $(FLOW_LOGS)/8_cts.log flow/8_cts.tcl

$(FLOW_BUILD)/9_global_route.odb: $(call flow_stamp,9_global_route) $(FLOW_BUILD)/8_cts.odb
	$(PNR) -log $(FLOW_LOGS)/9_global_route.log flow/9_global_route.tcl

# runs over the macro row on the global route's guides, which stand for the wires before detailed routing
# and count a climb on two layers twice, so they read longer than the routed wires
macro_runs_global_route: $(FLOW_BUILD)/9_global_route.odb scripts/check_macro_runs.tcl
	CHECK_GUIDES=$(FLOW_BUILD)/9_global_route.odb CHECK_REPORT=$(FLOW_BUILD)/reports/9_global_route_macro_runs.rpt \
	    $(PNR) -log $(FLOW_LOGS)/macro_runs_global_route.log scripts/check_macro_runs.tcl

$(FLOW_BUILD)/10_detail_route.odb: $(call flow_stamp,10_detail_route) $(FLOW_BUILD)/9_global_route.odb
	$(PNR) -log $(FLOW_LOGS)/10_detail_route.log flow/10_detail_route.tcl

$(FLOW_BUILD)/11_fill.odb $(FLOW_BUILD)/11_fill.def &: $(call flow_stamp,11_fill) $(FLOW_BUILD)/10_detail_route.odb
	$(PNR) -log $(FLOW_LOGS)/11_fill.log flow/11_fill.tcl

# the repeater ECO reads the filled layout's wires as the bus plan check extracts them
$(FLOW_BUILD)/11_fill.spef: flow/extract.tcl $(FLOW_BUILD)/11_fill.odb
	EXTRACT_DEF=$(FLOW_BUILD)/11_fill.def EXTRACT_SPEF=$@ $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) \
	    -log $(FLOW_LOGS)/11_fill_extract.log flow/extract.tcl

$(FLOW_BUILD)/12_repeater_eco.odb $(FLOW_BUILD)/12_repeater_eco.def &: $(call flow_stamp,12_repeater_eco) $(FLOW_BUILD)/11_fill.spef
	$(PNR) -log $(FLOW_LOGS)/12_repeater_eco.log flow/12_repeater_eco.tcl

# the reset ECO takes only the base that its sum file lists, release 2.4's routed layout
$(FLOW_BUILD)/13_reset_eco.odb $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v \
    $(FLOW_BUILD)/reports/13_scan_chains.rpt &: $(call flow_stamp,13_reset_eco) $(FLOW_BUILD)/12_repeater_eco.odb
	@grep -v '^#' $(RESET_ECO_BASE_SUM) | while read sum file; do \
	    [ "$$(sha256sum < $(FLOW_BUILD)/$$file | cut -d' ' -f1)" = "$$sum" ] || \
	        { echo "$(FLOW_BUILD)/$$file is not the base that $(RESET_ECO_BASE_SUM) lists"; exit 1; }; \
	done
	@echo "$(FLOW_BUILD)/12_repeater_eco is the base that $(RESET_ECO_BASE_SUM) lists"
	RESET_ECO_CHANGES=$(RESET_ECO_CHANGES) $(PNR) -log $(FLOW_LOGS)/13_reset_eco.log flow/13_reset_eco.tcl

$(FLOW_BUILD)/reports/run_record.rpt: flow/final_report.tcl $(FLOW_BUILD)/final.odb
	$(PNR) -log $(FLOW_LOGS)/final_report.log flow/final_report.tcl

# cell density and the router's overflow gcells of the global route
$(FLOW_BUILD)/9_global_route.png: flow/congestion_map.py $(FLOW_BUILD)/9_global_route.odb
	python3 flow/congestion_map.py $(FLOW_BUILD)/9_global_route.def $(FLOW_BUILD)/reports/9_global_route_congestion.rpt $@ \
	    $(CELL_LEFS) $(MACRO_LEFS)

$(FLOW_BUILD)/final.png: flow/picture.tcl $(FLOW_BUILD)/final.def
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -log $(FLOW_LOGS)/final_picture.log flow/picture.tcl

# the register files have no layout and stay empty cells
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(FLOW_BUILD)/final.gds: scripts/merge_gds.py $(FLOW_BUILD)/final.def
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FLOW_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty 'fakeregfile_.*' --out $@

# skew and insertion delay at the port registers, at each corner; on an ECO layout also the clock of
# each flop that the change list takes
CHECK_CORNERS = slow typical fast
CLOCK_REPORTS = $(if $(CHECK_ECO),$(ECO_CHECKS_DIR)/clocks,$(FLOW_BUILD)/reports)
CLOCK_LOGS = $(if $(CHECK_ECO),$(ECO_CHECKS_DIR)/clocks,$(FLOW_LOGS))
check_clocks: $(call flow_output,$(FLOW_BUILD)/final.def) scripts/check_clocks.tcl
	$(call eco_given,final.def reports/eco_spares.rpt)
	$(eco_same_list)
	$(if $(CHECK_ECO),@mkdir -p $(CLOCK_REPORTS))
	for corner in $(CHECK_CORNERS); do \
	    $(if $(CHECK_ECO),CHECK_CHANGES=$(CHECK_CHANGES) )CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_CORNER=$$corner CHECK_REPORT=$(CLOCK_REPORTS)/check_clocks_$$corner.rpt \
	        $(OPENROAD) -exit -no_splash -log $(CLOCK_LOGS)/check_clocks_$$corner.log scripts/check_clocks.tcl || exit 1; \
	done

# the same check with its window narrowed to 1 ps must fail, and with one register file clocked late
check_clocks_bad: $(call flow_output,$(FLOW_BUILD)/final.def) scripts/check_clocks.tcl tests/cases/clocks_macro_late.tcl
	$(call eco_given,final.def)
	$(if $(CHECK_ECO),@mkdir -p $(CLOCK_LOGS))
	if CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_CORNER=slow CHECK_WINDOW_PS=1 \
	    $(OPENROAD) -exit -no_splash -log $(CLOCK_LOGS)/check_clocks_bad.log scripts/check_clocks.tcl; then \
	    echo "check_clocks passed a 1 ps window"; exit 1; fi
	if CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_CORNER=slow CHECK_EDIT=tests/cases/clocks_macro_late.tcl \
	    $(OPENROAD) -exit -no_splash -log $(CLOCK_LOGS)/check_clocks_macro_bad.log scripts/check_clocks.tcl; then \
	    echo "check_clocks passed a register file clocked six buffers late"; exit 1; fi
	grep -q 'FAIL clk: macro clock pin u_q2.u_ram1.u_macro/rclk lies' $(CLOCK_LOGS)/check_clocks_macro_bad.log || \
	    { echo "the late register file failed for another reason"; grep FAIL $(CLOCK_LOGS)/check_clocks_macro_bad.log; exit 1; }

# hand-off views, each timing model and each mode's constraints in a session of its own; an ECO layout's
# views come from its own database, with the ECO stage's summary as the run record
HANDOFF_DIR ?= $(if $(CHECK_ECO),build/handoff_$(CHECK_ECO),build/handoff)
HANDOFF_RECORD = $(if $(CHECK_ECO),$(CHECK_LAYOUT)/reports/eco_summary.rpt,$(FLOW_BUILD)/reports/run_record.rpt)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = iarb.odb iarb.def iarb.gds iarb.lef iarb.v iarb.sdc iarb_shift.sdc iarb_bus_plan.rst \
    $(foreach corner,$(HANDOFF_CORNERS),iarb_$(corner).spef iarb_$(corner).lib iarb_shift_$(corner).lib)
handoff_session = $(if $(CHECK_ECO),FLOW_BUILD=$(CHECK_LAYOUT) )HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
    $(PNR) -log $(HANDOFF_WORK)/$(1)_$(2)_$(3).log flow/handoff.tcl
# handed-off constraints that name a path or source a file
sdc_names_files = grep -nE '(^|[[:space:]{"])~?/[^[:space:]]|(^|[[:space:];[])source[[:space:]]'

handoff: $(call flow_output,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/run_record.rpt) \
    flow/handoff.tcl $(HANDOFF_HOOKS) constraints/func.sdc constraints/shift.sdc doc/bus_plan.rst scripts/handoff_manifest.py
	$(call eco_given,final.odb final.def final.gds reports/eco_summary.rpt)
	rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR)/MANIFEST.txt $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,extract,func,slow)
	for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do cp $(HANDOFF_DIR)/iarb_slow.spef $(HANDOFF_DIR)/iarb_$$corner.spef; done
	for mode in $(HANDOFF_MODES); do \
	    $(call handoff_session,sdc,$${mode},slow) || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call handoff_session,model,$${mode},$${corner}) || exit 1; \
	    done; \
	done
	@if $(sdc_names_files) $(HANDOFF_DIR)/iarb.sdc $(HANDOFF_DIR)/iarb_shift.sdc; then \
	    echo "the handed-off constraints name a file or source one"; exit 1; fi
	cp $(CHECK_LAYOUT)/final.odb $(HANDOFF_DIR)/iarb.odb
	cp $(CHECK_LAYOUT)/final.def $(HANDOFF_DIR)/iarb.def
	cp $(CHECK_LAYOUT)/final.gds $(HANDOFF_DIR)/iarb.gds
	cp doc/bus_plan.rst $(HANDOFF_DIR)/iarb_bus_plan.rst
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run-record $(HANDOFF_RECORD) \
	    --database $(CHECK_LAYOUT)/final.odb $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/MANIFEST.txt
	mv $(HANDOFF_WORK)/MANIFEST.txt $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: macro_runs_global_route cts global_route detail_route fill repeater_eco reset_eco final_report route_picture final_picture final_gds flow_route check_clocks check_clocks_bad handoff
cts: $(FLOW_BUILD)/8_cts.odb
global_route: $(FLOW_BUILD)/9_global_route.odb
detail_route: $(FLOW_BUILD)/10_detail_route.odb
fill: $(FLOW_BUILD)/11_fill.odb
repeater_eco: $(FLOW_BUILD)/12_repeater_eco.odb
reset_eco: $(FLOW_BUILD)/final.odb
final_report: $(FLOW_BUILD)/reports/run_record.rpt
route_picture: $(FLOW_BUILD)/9_global_route.png
final_picture: $(FLOW_BUILD)/final.png
final_gds: $(FLOW_BUILD)/final.gds
flow_route: final_report route_picture final_picture final_gds

.PHONY: floorplan pins macros grid taps_scan global_place detail_place repeaters place_report place_picture flow_ci flow_place check_floorplan check_floorplan_bad
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pins: $(FLOW_BUILD)/2_pins.odb
macros: $(FLOW_BUILD)/3_macros.odb
grid: $(FLOW_BUILD)/4_grid.odb
taps_scan: $(FLOW_BUILD)/5_taps_scan.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
detail_place: $(FLOW_BUILD)/7_detail_place.odb
repeaters: $(FLOW_BUILD)/7_repeaters.odb
place_report: $(FLOW_BUILD)/reports/place_summary.rpt
place_picture: $(FLOW_BUILD)/7_repeaters.png
flow_ci: check_floorplan check_floorplan_bad
flow_place: place_report place_picture
