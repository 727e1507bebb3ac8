FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/iarb.v
OPENROAD ?= openroad
CHECK_THREADS ?= 4
BUSPLAN_BUILD ?= build/busplan
CHECK_RUN = $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS)

BUS_PLAN_INPUTS = scripts/check_bus_plan.tcl scripts/busplan/buses.tcl scripts/busplan/plan.tcl scripts/busplan/nets.tcl doc/bus_plan.rst flow/settings.tcl
UTILIZATION_INPUTS = scripts/check_utilization.tcl flow/settings.tcl

.PHONY: check_bus_plan check_bus_plan_routed check_bus_plan_bad check_utilization check_utilization_bad

# bus plan on the placed design, with wire delays estimated from placement
check_bus_plan: $(FLOW_BUILD)/7_repeaters.odb $(BUS_PLAN_INPUTS)
	mkdir -p $(BUSPLAN_BUILD)
	BUS_PLAN_DEF=$(FLOW_BUILD)/7_repeaters.def BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/placed.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/placed.log scripts/check_bus_plan.tcl

# bus plan on the routed design, with extracted parasitics and the routed layers
check_bus_plan_routed: $(FLOW_BUILD)/final.def $(BUS_PLAN_INPUTS)
	mkdir -p $(BUSPLAN_BUILD)
	BUS_PLAN_DEF=$(FLOW_BUILD)/final.def BUS_PLAN_PARASITICS=extract BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/routed.rpt \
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

check_bus_plan_bad: $(BUS_PLAN_INPUTS) $(BUS_PLAN_CASES)
	@mkdir -p $(BUSPLAN_BUILD)
	@$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_REPORT=$(BUSPLAN_BUILD)/case_small.rpt \
	    $(CHECK_RUN) scripts/check_bus_plan.tcl > $(BUSPLAN_BUILD)/case_small.log 2>&1 || \
	    { echo "check_bus_plan fails the small bus as drawn"; grep '^FAIL' $(BUSPLAN_BUILD)/case_small.log; exit 1; }
	@echo "small: passes as drawn"
	$(call expect_failure,limit,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_small.def BUS_PLAN_LIMIT_PS=50,segments over 50 ps)
	$(call expect_failure,layer,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_layer.def,lie off the planned layers)
	$(call expect_failure,station,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_station.def,without passing another station)
	$(call expect_failure,missing,$(SMALL_PLAN) BUS_PLAN_ONLY="pool read-out" BUS_PLAN_DEF=tests/cases/bus_plan_small.def,0 start pins)
	$(call expect_failure,repeater,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_repeater.def,repeaters on its own nets)
	$(call expect_failure,box,$(SMALL_BUS) BUS_PLAN_DEF=tests/cases/bus_plan_box.def,registers outside its box)
	$(call expect_failure,table,$(SMALL_BUS) BUS_PLAN_DOC=tests/cases/bus_plan_doc_broken.rst BUS_PLAN_DEF=tests/cases/bus_plan_small.def,can.t read repeaters)
	@echo "check_bus_plan fails each bad case"

# placed utilization, and the outline against the one the floorplan computes from the netlist
check_utilization: $(FLOW_BUILD)/7_repeaters.odb $(FLOW_NETLIST) $(UTILIZATION_INPUTS)
	mkdir -p $(BUSPLAN_BUILD)
	CHECK_DEF=$(FLOW_BUILD)/7_repeaters.def CHECK_NETLIST=$(FLOW_NETLIST) CHECK_REPORT=$(BUSPLAN_BUILD)/utilization.rpt \
	    $(CHECK_RUN) -log $(BUSPLAN_BUILD)/utilization.log scripts/check_utilization.tcl

check_utilization_bad: $(UTILIZATION_INPUTS) tests/cases/utilization_small.v tests/cases/utilization_small.def tests/cases/utilization_bad.def
	@mkdir -p $(BUSPLAN_BUILD)
	@CHECK_SIZE_FROM=netlist CHECK_DEF=tests/cases/utilization_small.def CHECK_NETLIST=tests/cases/utilization_small.v \
	    $(CHECK_RUN) scripts/check_utilization.tcl > $(BUSPLAN_BUILD)/utilization_small.log 2>&1 || \
	    { echo "check_utilization fails the small outline"; grep '^FAIL' $(BUSPLAN_BUILD)/utilization_small.log; exit 1; }
	@echo "small: passes"
	@if CHECK_SIZE_FROM=netlist CHECK_DEF=tests/cases/utilization_bad.def CHECK_NETLIST=tests/cases/utilization_small.v \
	    $(CHECK_RUN) scripts/check_utilization.tcl > $(BUSPLAN_BUILD)/utilization_bad.log 2>&1; then \
	    echo "check_utilization passed the bad outline"; exit 1; fi
	@grep -q '^FAIL core' $(BUSPLAN_BUILD)/utilization_bad.log || { echo "the bad outline failed for another reason"; exit 1; }
	@grep '^FAIL' $(BUSPLAN_BUILD)/utilization_bad.log | sed 's/^/bad: /'
	@echo "check_utilization fails the bad outline"
