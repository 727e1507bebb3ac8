FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/iarb.v
OPENROAD ?= openroad
CHECK_THREADS ?= 4
BUSPLAN_BUILD ?= $(if $(CHECK_ECO),$(ECO_CHECKS_DIR)/checks,build/busplan)
CHECK_RUN = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)

BUS_PLAN_INPUTS = scripts/check_bus_plan.tcl scripts/busplan/buses.tcl scripts/busplan/plan.tcl scripts/busplan/nets.tcl scripts/busplan/bits.tcl \
    doc/bus_plan.rst flow/settings.tcl
UTILIZATION_INPUTS = scripts/check_utilization.tcl flow/settings.tcl

.PHONY: check_bus_plan check_bus_plan_routed check_bus_plan_bad check_utilization check_utilization_bad check_floorplan_routed

# bus plan on the placed design, with wire delays estimated from placement
check_bus_plan: $(FLOW_BUILD)/7_repeaters.odb $(BUS_PLAN_INPUTS)
	mkdir -p $(BUSPLAN_BUILD)
	BUS_PLAN_DEF=$(FLOW_BUILD)/7_repeaters.def BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/placed.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/placed.log scripts/check_bus_plan.tcl

# bus plan on the routed design, with extracted parasitics and the routed layers
check_bus_plan_routed: $(call flow_output,$(FLOW_BUILD)/final.def) $(BUS_PLAN_INPUTS)
	$(call eco_given,final.def)
	mkdir -p $(BUSPLAN_BUILD)
	BUS_PLAN_DEF=$(CHECK_LAYOUT)/final.def BUS_PLAN_PARASITICS=extract BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/routed.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/routed.log scripts/check_bus_plan.tcl

# a case must fail, and for the reason given
# the small layouts are timed on placement estimates, since their hand-drawn wires stop short of the cell pins
define expect_failure
	@if $(2) BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/case_$(1).rpt $(CHECK_RUN) scripts/check_bus_plan.tcl > $(BUSPLAN_BUILD)/case_$(1).log 2>&1; then \
	    echo "check_bus_plan passed the $(1) case"; exit 1; fi
	@grep -q -e '$(3)' $(BUSPLAN_BUILD)/case_$(1).log || { echo "the $(1) case failed for another reason"; grep '^FAIL' $(BUSPLAN_BUILD)/case_$(1).log; exit 1; }
	@grep '^FAIL' $(BUSPLAN_BUILD)/case_$(1).log | sed 's/^/$(1): /'
endef

SMALL_PLAN = BUS_PLAN_SDC=tests/cases/bus_plan_small.sdc BUS_PLAN_PARASITICS=placement BUS_PLAN_DOC=tests/cases/bus_plan_doc_small.rst
SMALL_BUS = $(SMALL_PLAN) BUS_PLAN_ONLY="header enqueue"
BUS_PLAN_CASES = $(addprefix tests/cases/bus_plan_,small.def layer.def station.def repeater.def box.def small.sdc doc_small.rst doc_broken.rst)

check_bus_plan_bad: $(BUS_PLAN_INPUTS) $(BUS_PLAN_CASES) tests/cases/bus_plan_short.def tests/cases/bus_plan_far_end.def
	@mkdir -p $(BUSPLAN_BUILD)
	@$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/case_small.rpt \
	    $(CHECK_RUN) scripts/check_bus_plan.tcl > $(BUSPLAN_BUILD)/case_small.log 2>&1 || \
	    { echo "check_bus_plan fails the small bus as drawn"; grep '^FAIL' $(BUSPLAN_BUILD)/case_small.log; exit 1; }
	@echo "small: passes as drawn"
	$(call expect_failure,limit,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_LIMIT_PS=50,segments over 50 ps)
	$(call expect_failure,layer,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_layer.def,lie off the planned layers)
	$(call expect_failure,station,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_station.def,without passing another station)
	$(call expect_failure,missing,$(SMALL_PLAN) BUS_PLAN_ONLY="pool read-out" BUS_PLAN_DEF=tests/cases/bus_plan_small.def,0 start pins)
	$(call expect_failure,repeater,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_repeater.def,0 planned BUFx4_ASAP7_75t_L between its own nets)
	$(call expect_failure,short,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_short.def,1 long bits take fewer repeaters than the stage.s spacing asks)
	@sed '52s/BUFx4_ASAP7_75t_L every 150 um, 1 (0)/BUFx2_ASAP7_75t_R every 150 um, 1 (0)/' tests/cases/bus_plan_doc_small.rst \
	    > $(BUSPLAN_BUILD)/case_repair.rst
	$(call expect_failure,repair,$(SMALL_PLAN) BUS_PLAN_ONLY="header enqueue" BUS_PLAN_DOC=$(BUSPLAN_BUILD)/case_repair.rst \
	    BUS_PLAN_DEF=tests/cases/bus_plan_small.def,where the plan allows 0)
	$(call expect_failure,transition,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_TRANSITION_PS=60,repeater pieces end with more than 60 ps)
	$(call expect_failure,far_end,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_far_end.def,other own nets end with more than 320 ps)
	$(call expect_failure,box,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_box.def,registers outside its box)
	$(call expect_failure,table,$(SMALL_BUS) BUS_PLAN_DOC=tests/cases/bus_plan_doc_broken.rst BUS_PLAN_DEF=tests/cases/bus_plan_small.def,can.t read repeaters)
	@echo "check_bus_plan fails each bad case"

# placed utilization, and the outline against the one the floorplan computes from the netlist; an ECO
# places nothing, so its routed design and netlist are read
UTILIZATION_DEF = $(if $(CHECK_ECO),$(CHECK_LAYOUT)/final.def,$(FLOW_BUILD)/7_repeaters.def)
UTILIZATION_NETLIST = $(if $(CHECK_ECO),$(CHECK_LAYOUT)/final.v,$(FLOW_NETLIST))
check_utilization: $(call flow_output,$(FLOW_BUILD)/7_repeaters.odb $(FLOW_NETLIST)) $(UTILIZATION_INPUTS)
	$(call eco_given,final.def final.v)
	mkdir -p $(BUSPLAN_BUILD)
	CHECK_DEF=$(UTILIZATION_DEF) CHECK_NETLIST=$(UTILIZATION_NETLIST) CHECK_REPORT=$(BUSPLAN_BUILD)/utilization.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/utilization.log scripts/check_utilization.tcl

check_utilization_bad: $(UTILIZATION_INPUTS) tests/cases/utilization_small.v tests/cases/utilization_small.def tests/cases/utilization_bad.def
	@mkdir -p $(BUSPLAN_BUILD)
	@CHECK_SIZE_FROM=netlist CHECK_START_UTILIZATION=0.48 CHECK_DEF=tests/cases/utilization_small.def CHECK_NETLIST=tests/cases/utilization_small.v \
	    $(CHECK_RUN) scripts/check_utilization.tcl > $(BUSPLAN_BUILD)/utilization_small.log 2>&1 || \
	    { echo "check_utilization fails the small outline"; grep '^FAIL' $(BUSPLAN_BUILD)/utilization_small.log; exit 1; }
	@echo "small: passes"
	@if CHECK_SIZE_FROM=netlist CHECK_START_UTILIZATION=0.48 CHECK_DEF=tests/cases/utilization_bad.def CHECK_NETLIST=tests/cases/utilization_small.v \
	    $(CHECK_RUN) scripts/check_utilization.tcl > $(BUSPLAN_BUILD)/utilization_bad.log 2>&1; then \
	    echo "check_utilization passed the bad outline"; exit 1; fi
	@grep -q '^FAIL \(die\|rows\)' $(BUSPLAN_BUILD)/utilization_bad.log || { echo "the bad outline failed for another reason"; exit 1; }
	@grep '^FAIL' $(BUSPLAN_BUILD)/utilization_bad.log | sed 's/^/bad: /'
	@echo "check_utilization fails the bad outline"

# the floorplan check on the routed design, whose scan chains pass through port and hold buffers
check_floorplan_routed: $(call flow_output,$(FLOW_BUILD)/final.def) scripts/check_floorplan.tcl
	$(call eco_given,final.def)
	mkdir -p $(BUSPLAN_BUILD)
	CHECK_DEF=$(CHECK_LAYOUT)/final.def $(CHECK_RUN) -log $(BUSPLAN_BUILD)/floorplan_routed.log scripts/check_floorplan.tcl

# bus delays estimated from the placed design, which the clock tree and global route stages of the flow take
# further in a folder of the estimate's own; the placed database is read as it stands and is no prerequisite,
# so that an estimate never reruns the layout
BUS_ESTIMATE_FLOW = $(BUSPLAN_BUILD)/estimate_flow
BUS_ESTIMATE_STAGES = flow/common.tcl flow/8_cts.tcl flow/9_global_route.tcl
BUS_ESTIMATE_INPUTS = scripts/busplan/estimate.tcl scripts/busplan/buses.tcl scripts/busplan/plan.tcl scripts/busplan/nets.tcl doc/bus_plan.rst flow/settings.tcl $(BUS_ESTIMATE_STAGES)
BUS_COMPARE_INPUTS = scripts/busplan/compare_estimate.tcl scripts/busplan/plan.tcl doc/bus_plan.rst

define estimate_stage
	FLOW_BUILD=$(BUS_ESTIMATE_FLOW) $(PNR) -log $(BUS_ESTIMATE_FLOW)/$(1).log flow/$(1).tcl > /dev/null || \
	    { grep -h 'FLOW STOP\|ERROR' $(BUS_ESTIMATE_FLOW)/$(1).log; echo "the $(1) stage of the estimate failed"; exit 1; }
endef

.PHONY: bus_estimate bus_estimate_compare bus_estimate_bad

bus_estimate: PNR_THREADS = $(CHECK_THREADS)
bus_estimate: $(BUS_ESTIMATE_INPUTS)
	@test -f $(FLOW_BUILD)/7_repeaters.odb -a -f $(FLOW_BUILD)/7_repeaters.def || { echo "no placed design in $(FLOW_BUILD)"; exit 1; }
	rm -rf $(BUS_ESTIMATE_FLOW)
	mkdir -p $(BUS_ESTIMATE_FLOW)
	ln -s $(abspath $(FLOW_BUILD)/7_repeaters.odb) $(BUS_ESTIMATE_FLOW)/7_repeaters.odb
	$(call estimate_stage,8_cts)
	$(call estimate_stage,9_global_route)
	BUS_ESTIMATE_DESIGN=$(BUS_ESTIMATE_FLOW)/9_global_route.odb BUS_ESTIMATE_PLACED=$(FLOW_BUILD)/7_repeaters.def \
	    BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate.txt $(PNR) -log $(BUSPLAN_BUILD)/estimate.log scripts/busplan/estimate.tcl

# the estimate against the routed check's report of the same layout, within the plan's bound
bus_estimate_compare: bus_estimate $(BUS_COMPARE_INPUTS)
	BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate.txt BUS_ROUTED_REPORT=$(BUSPLAN_BUILD)/routed.rpt \
	    BUS_COMPARE_REPORT=$(BUSPLAN_BUILD)/estimate_compare.txt tclsh scripts/busplan/compare_estimate.tcl

# the small layout of the check's cases: the estimate fails on the buses it lacks, and the comparison
# fails on a tightened bound and on a bus that one report lacks; the layout has no rows, chains or grid
# for the flow's stages, so it is timed as drawn on placement estimates, as the small check times it
SMALL_ESTIMATE = BUS_ESTIMATE_DESIGN=tests/cases/bus_plan_small.def BUS_PLAN_SDC=tests/cases/bus_plan_small.sdc \
    BUS_PLAN_DOC=tests/cases/bus_plan_doc_small.rst BUS_ESTIMATE_WIRES=placement
SMALL_COMPARE = BUS_ROUTED_REPORT=$(BUSPLAN_BUILD)/estimate_case_check.rpt

define expect_estimate_failure
	@if $(2) > $(BUSPLAN_BUILD)/estimate_case_$(1).log 2>&1; then echo "the $(1) case passed"; exit 1; fi
	@grep -q -e '$(3)' $(BUSPLAN_BUILD)/estimate_case_$(1).log || { echo "the $(1) case failed for another reason"; grep '^FAIL' $(BUSPLAN_BUILD)/estimate_case_$(1).log; exit 1; }
	@grep '^FAIL' $(BUSPLAN_BUILD)/estimate_case_$(1).log | sed 's/^/$(1): /'
endef

bus_estimate_bad: PNR_THREADS = $(CHECK_THREADS)
bus_estimate_bad: $(BUS_ESTIMATE_INPUTS) $(BUS_COMPARE_INPUTS) $(BUS_PLAN_INPUTS) $(BUS_PLAN_CASES)
	@mkdir -p $(BUSPLAN_BUILD)
	@$(SMALL_PLAN) BUS_PLAN_ONLY="header enqueue" BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/estimate_case_check.rpt \
	    $(CHECK_RUN) scripts/check_bus_plan.tcl > $(BUSPLAN_BUILD)/estimate_case_check.log 2>&1 || \
	    { echo "check_bus_plan fails the small bus as drawn"; exit 1; }
	@$(SMALL_ESTIMATE) BUS_PLAN_ONLY="header enqueue" BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate_case_small.txt \
	    $(PNR) scripts/busplan/estimate.tcl > $(BUSPLAN_BUILD)/estimate_case_small.log 2>&1 || \
	    { echo "the estimate fails the small bus as drawn"; grep '^FAIL' $(BUSPLAN_BUILD)/estimate_case_small.log; exit 1; }
	@$(SMALL_COMPARE) BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate_case_small.txt BUS_COMPARE_REPORT=$(BUSPLAN_BUILD)/estimate_case_compare.txt \
	    tclsh scripts/busplan/compare_estimate.tcl > $(BUSPLAN_BUILD)/estimate_case_compare.log 2>&1 || \
	    { echo "the small estimate is outside the bound"; grep '^FAIL' $(BUSPLAN_BUILD)/estimate_case_compare.log; exit 1; }
	@echo "small: estimated and within the bound as drawn"
	$(call expect_estimate_failure,missing,$(SMALL_ESTIMATE) BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate_case_missing.txt $(PNR) scripts/busplan/estimate.tcl,no figure)
	$(call expect_estimate_failure,bound,$(SMALL_COMPARE) BUS_ESTIMATE_BOUND_PCT=1 BUS_ESTIMATE_BOUND_PS=1 BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate_case_small.txt \
	    BUS_COMPARE_REPORT=$(BUSPLAN_BUILD)/estimate_case_bound.txt tclsh scripts/busplan/compare_estimate.tcl,more than 1 ps)
	@grep -v '^header enqueue ' $(BUSPLAN_BUILD)/estimate_case_small.txt > $(BUSPLAN_BUILD)/estimate_case_dropped.txt
	$(call expect_estimate_failure,dropped,$(SMALL_COMPARE) BUS_ESTIMATE_REPORT=$(BUSPLAN_BUILD)/estimate_case_dropped.txt \
	    BUS_COMPARE_REPORT=$(BUSPLAN_BUILD)/estimate_case_dropped_compare.txt tclsh scripts/busplan/compare_estimate.tcl,no estimate in)
	@echo "the estimate and its comparison fail each bad case"

# repeaters that the long bits take, from the repeater stage or from placement's repair, estimated on the
# floorplan with the cells that it leaves unplaced at the plan's positions; the Buses table must plan the
# estimated count; the floorplan is read as it stands and is no prerequisite, so that an estimate of
# another layout's floorplan never rebuilds it
BUS_REPEATER_INPUTS = scripts/busplan/repeater_estimate.tcl scripts/busplan/bits.tcl scripts/busplan/buses.tcl scripts/busplan/plan.tcl \
    scripts/busplan/nets.tcl flow/stations.tcl flow/selects.tcl doc/bus_plan.rst flow/settings.tcl
SMALL_FLOORPLAN = BUS_REPEATER_DESIGN=tests/cases/bus_plan_floorplan.def BUS_PLAN_DOC=tests/cases/bus_plan_doc_small.rst

.PHONY: bus_repeater_estimate bus_repeater_estimate_bad

bus_repeater_estimate: PNR_THREADS = $(CHECK_THREADS)
bus_repeater_estimate: $(BUS_REPEATER_INPUTS)
	@test -f $(FLOW_BUILD)/3_macros.odb || { echo "no floorplan in $(FLOW_BUILD)"; exit 1; }
	mkdir -p $(BUSPLAN_BUILD)
	BUS_REPEATER_DESIGN=$(FLOW_BUILD)/3_macros.odb BUS_REPEATER_REPORT=$(BUSPLAN_BUILD)/repeater_estimate.txt \
	    $(PNR) -log $(BUSPLAN_BUILD)/repeater_estimate.log scripts/busplan/repeater_estimate.tcl

# the small floorplan: its one header bit runs 188 um and takes the one planned repeater, and the estimate
# fails for a bus that the floorplan lacks and for a plan whose count differs
bus_repeater_estimate_bad: PNR_THREADS = $(CHECK_THREADS)
bus_repeater_estimate_bad: $(BUS_REPEATER_INPUTS) tests/cases/bus_plan_floorplan.def tests/cases/bus_plan_doc_small.rst
	@mkdir -p $(BUSPLAN_BUILD)
	@$(SMALL_FLOORPLAN) BUS_PLAN_ONLY="header enqueue" BUS_REPEATER_REPORT=$(BUSPLAN_BUILD)/repeater_case_small.txt \
	    $(PNR) scripts/busplan/repeater_estimate.tcl > $(BUSPLAN_BUILD)/repeater_case_small.log 2>&1 || \
	    { echo "the repeater estimate fails the small floorplan as drawn"; grep '^FAIL' $(BUSPLAN_BUILD)/repeater_case_small.log; exit 1; }
	@echo "small: 1 repeater estimated and planned"
	$(call expect_estimate_failure,repeater_missing,$(SMALL_FLOORPLAN) BUS_PLAN_ONLY="pool read-out" \
	    BUS_REPEATER_REPORT=$(BUSPLAN_BUILD)/repeater_case_missing.txt $(PNR) scripts/busplan/repeater_estimate.tcl,no own net to estimate)
	@sed 's/every 150 um, 1 (0)/every 150 um, 0 (0)/' tests/cases/bus_plan_doc_small.rst > $(BUSPLAN_BUILD)/repeater_case_count.rst
	$(call expect_estimate_failure,repeater_count,$(SMALL_FLOORPLAN) BUS_PLAN_DOC=$(BUSPLAN_BUILD)/repeater_case_count.rst BUS_PLAN_ONLY="header enqueue" \
	    BUS_REPEATER_REPORT=$(BUSPLAN_BUILD)/repeater_case_count.txt $(PNR) scripts/busplan/repeater_estimate.tcl,the estimate gives 1)
	@echo "the repeater estimate fails each bad case"

.PHONY: check_macro_runs check_macro_runs_bad

# the longest run of a net's wire over the macro row on the routed design
check_macro_runs: $(call flow_output,$(FLOW_BUILD)/final.def) scripts/check_macro_runs.tcl flow/settings.tcl
	$(call eco_given,final.def)
	mkdir -p $(BUSPLAN_BUILD)
	CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_REPORT=$(BUSPLAN_BUILD)/macro_runs.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/macro_runs.log scripts/check_macro_runs.tcl

# a small layout: a net that runs along four register files and their channels must fail, one that drops
# 21 um over a macro must not, nor one whose two branches drop 21 um each over different macros, nor one
# that climbs 31.6 um in the gap between two pairs, which both widened boxes cover
check_macro_runs_bad: scripts/check_macro_runs.tcl flow/settings.tcl tests/cases/macro_run_long.def
	@mkdir -p $(BUSPLAN_BUILD)
	@if CHECK_DEF=tests/cases/macro_run_long.def $(CHECK_RUN) scripts/check_macro_runs.tcl > $(BUSPLAN_BUILD)/macro_runs_bad.log 2>&1; then \
	    echo "check_macro_runs passed the long run"; exit 1; fi
	@grep -q '^FAIL 1 nets run more than 40 um over the macro row.* on long_run' $(BUSPLAN_BUILD)/macro_runs_bad.log || \
	    { echo "the long run failed for another reason"; grep '^FAIL' $(BUSPLAN_BUILD)/macro_runs_bad.log; exit 1; }
	@grep '^FAIL' $(BUSPLAN_BUILD)/macro_runs_bad.log | sed 's/^/long: /'
	@echo "check_macro_runs fails the long run"

# every endpoint of the routed layout at each corner, on sign-off's extracted parasitics, sorted by cause
PERIOD_DIR ?= build/period
PERIOD_SPEF_DIR ?= build/signoff/iarb_fast/parasitics
.PHONY: period_report
period_report: PNR_THREADS = $(CHECK_THREADS)
period_report: $(call flow_output,$(FLOW_BUILD)/final.odb) scripts/timing/period_report.tcl scripts/timing/path_groups.py
	mkdir -p $(PERIOD_DIR)
	for pair in slow:SS typical:TT fast:FF; do \
	    corner=$${pair%%:*}; spef=$(PERIOD_SPEF_DIR)/$${pair##*:}.spef; \
	    [ -r $$spef ] || { echo "period_report: $$spef is missing"; exit 1; }; \
	    PERIOD_DB=$(FLOW_BUILD)/final.odb PERIOD_SPEF=$$spef PERIOD_CORNER=$$corner PERIOD_OUT=$(PERIOD_DIR) \
	        $(PNR) -log $(PERIOD_DIR)/$$corner.log scripts/timing/period_report.tcl || exit 1; \
	done
	python3 scripts/timing/path_groups.py $(PERIOD_DIR)

# each clock gate's lead over the registers that it feeds, at the slow corner; sign-off's parasitics are
# taken where they are not older than the layout, else those that the flow wrote beside it
GATE_LEAD_DIR ?= build/checks
GATE_LEAD_BAD_GATE ?= u_ing0.u_cg_port_data.u_icg
gate_lead_layout = $(or $(GATE_LEAD_LAYOUT),$(FLOW_BUILD)/final.odb)
gate_lead_spef = $(or $(GATE_LEAD_SPEF),$(firstword $(shell for spef in $(if $(GATE_LEAD_LAYOUT),,$(PERIOD_SPEF_DIR)/SS.spef) \
    $(dir $(gate_lead_layout))final.spef; do [ -r $$spef ] && [ ! $$spef -ot $(gate_lead_layout) ] && echo $$spef; done)))
gate_lead_run = GATE_LEAD_LAYOUT=$(gate_lead_layout) GATE_LEAD_SPEF=$(gate_lead_spef) GATE_LEAD_REPORT=$(GATE_LEAD_DIR)/$(1).txt \
    $(PNR) scripts/check_gate_lead.tcl
GATE_LEAD_INPUTS = $(if $(GATE_LEAD_LAYOUT),,$(FLOW_BUILD)/final.odb) scripts/check_gate_lead.tcl flow/settings.tcl constraints/func.sdc

.PHONY: check_gate_lead check_gate_lead_bad

check_gate_lead: PNR_THREADS = $(CHECK_THREADS)
check_gate_lead: $(GATE_LEAD_INPUTS)
	@[ -n "$(gate_lead_spef)" ] || { echo "check_gate_lead: no readable parasitics for $(gate_lead_layout)"; exit 1; }
	@mkdir -p $(GATE_LEAD_DIR)
	@set -o pipefail; $(call gate_lead_run,gate_lead) 2>&1 | tee $(GATE_LEAD_DIR)/gate_lead.log | grep '^FAIL\|^gate lead'

# a case must fail for the gate that it edits, and for the reason given
define gate_lead_case
	@if GATE_LEAD_EDIT=tests/cases/gate_lead_$(1).tcl GATE_LEAD_EDIT_GATE='$(GATE_LEAD_BAD_GATE)' \
	    $(call gate_lead_run,case_$(1)) > $(GATE_LEAD_DIR)/case_$(1).log 2>&1; then \
	    echo "check_gate_lead passed the $(1) case"; exit 1; fi
	@grep -qF 'FAIL $(GATE_LEAD_BAD_GATE)$(2)' $(GATE_LEAD_DIR)/case_$(1).log || \
	    { echo "the $(1) case failed for another reason"; grep '^FAIL' $(GATE_LEAD_DIR)/case_$(1).log; exit 1; }
	@grep -F 'FAIL $(GATE_LEAD_BAD_GATE)' $(GATE_LEAD_DIR)/case_$(1).log | sed 's/^/$(1): /'
endef

# the edited gate must pass as laid out, or its cases would prove nothing; then a chain of eight buffers
# behind its output, its output open and its clock input open must each fail it
check_gate_lead_bad: PNR_THREADS = $(CHECK_THREADS)
check_gate_lead_bad: $(GATE_LEAD_INPUTS) tests/cases/gate_lead_branch.tcl tests/cases/gate_lead_open.tcl tests/cases/gate_lead_unclocked.tcl
	@[ -n "$(gate_lead_spef)" ] || { echo "check_gate_lead: no readable parasitics for $(gate_lead_layout)"; exit 1; }
	@mkdir -p $(GATE_LEAD_DIR)
	@$(call gate_lead_run,case_plain) > $(GATE_LEAD_DIR)/case_plain.log 2>&1; \
	    awk -v gate='$(GATE_LEAD_BAD_GATE)' '$$1 == gate && $$NF == "pass" { found = 1; print "plain: " $$0 } END { exit !found }' \
	    $(GATE_LEAD_DIR)/case_plain.txt || { echo "$(GATE_LEAD_BAD_GATE) does not pass as laid out"; exit 1; }
	$(call gate_lead_case,branch, leads its)
	$(call gate_lead_case,open, feeds no register)
	$(call gate_lead_case,unclocked,: cannot read the clock arrival at its CLK pin)
	@echo "check_gate_lead fails $(GATE_LEAD_BAD_GATE) in each bad case"

# registers and macros that take an asynchronously asserting reset without being cleared by it, on the
# routed netlist; the cells' functions come from the slow Liberty files that the flow reads, and the reset
# ports from the design's description
RESET_CONE_INPUTS = scripts/check_reset_cones.py flow/settings.tcl design.json
RESET_CONE_PORTS := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
    print(" ".join("--reset %s:%s" % (r["port"], r["active"]) for r in [d["reset"]] + d.get("more_resets", [])))')
reset_cone_libraries = libs=$$(echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh) && \
    macros=$$(echo 'source flow/settings.tcl; puts $$macro_libs' | tclsh) || exit 1
reset_cone_run = python3 scripts/check_reset_cones.py $(1) --liberty $$libs --macro-liberty $$macros $(RESET_CONE_PORTS) --report $(2)

.PHONY: check_reset_cones check_reset_cones_bad

check_reset_cones: $(call flow_output,$(FLOW_BUILD)/final.v) $(RESET_CONE_INPUTS)
	$(call eco_given,final.v)
	@mkdir -p $(BUSPLAN_BUILD)
	@$(reset_cone_libraries); $(call reset_cone_run,$(CHECK_LAYOUT)/final.v,$(BUSPLAN_BUILD)/reset_cones.rpt)

# the ring synchronizer without its second stage, whose loads then take the first stage's output, so that
# the ring reset reaches the logic at once; the configuration crossing's toggle must fail on the ring reset,
# and must not fail as routed
RESET_CONE_BAD_SYNC ?= u_rst_ring
RESET_CONE_BAD_ELEMENT ?= u_sync.cfg_toggle
RESET_CONE_BAD_SOURCE ?= ring_rst_n
RESET_CONE_BAD = $(BUSPLAN_BUILD)/reset_cones_bad

check_reset_cones_bad: $(call flow_output,$(FLOW_BUILD)/final.v) $(RESET_CONE_INPUTS) scripts/reset_cone_case.py
	$(call eco_given,final.v)
	@mkdir -p $(BUSPLAN_BUILD)
	@$(reset_cone_libraries); $(call reset_cone_run,$(CHECK_LAYOUT)/final.v,$(RESET_CONE_BAD)_plain.rpt) > $(RESET_CONE_BAD)_plain.log 2>&1; \
	    grep -q '^reset cones ' $(RESET_CONE_BAD)_plain.log || { echo "the check did not run on the routed netlist"; cat $(RESET_CONE_BAD)_plain.log; exit 1; }; \
	    ! grep -qF 'FAIL $(RESET_CONE_BAD_ELEMENT)$$' $(RESET_CONE_BAD)_plain.log || { echo "$(RESET_CONE_BAD_ELEMENT) fails as routed"; exit 1; }
	@echo "plain: $(RESET_CONE_BAD_ELEMENT) passes as routed"
	@set -o pipefail; python3 scripts/reset_cone_case.py $(CHECK_LAYOUT)/final.v $(RESET_CONE_BAD).v \
	    --stage $(RESET_CONE_BAD_SYNC).stage --second $(RESET_CONE_BAD_SYNC).rst_n_sync | sed 's/^/bad: /'
	@$(reset_cone_libraries); if $(call reset_cone_run,$(RESET_CONE_BAD).v,$(RESET_CONE_BAD).rpt) > $(RESET_CONE_BAD).log 2>&1; then \
	    echo "check_reset_cones passed the netlist without a second stage"; exit 1; fi
	@grep -F 'FAIL $(RESET_CONE_BAD_ELEMENT)$$' $(RESET_CONE_BAD).log | grep -q 'source $(RESET_CONE_BAD_SOURCE): not constant' || \
	    { echo "the netlist without a second stage failed for another reason"; grep '^FAIL\|^check_reset_cones' $(RESET_CONE_BAD).log; exit 1; }
	@grep -F 'FAIL $(RESET_CONE_BAD_ELEMENT)$$' $(RESET_CONE_BAD).log | sed 's/^/bad: /'
	@echo "check_reset_cones fails $(RESET_CONE_BAD_ELEMENT) without the second stage of $(RESET_CONE_BAD_SYNC)"
