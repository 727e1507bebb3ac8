SHELL := /bin/bash
.DEFAULT_GOAL := all

# content stamps
# A stamp is rewritten only when the checksum of its files changes, so a stage
# reruns when the content of its inputs changes and never for a new date alone.
STAMPS := build/stamps
stamp = $(STAMPS)/$(1).sum
define content_stamp
$(STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
$(eval $(call content_stamp,rtl,$(RTL_FILES) design.json))
$(eval $(call content_stamp,sdc,constraints/func.sdc constraints/shift.sdc))

# the base layout's sources, release 2.4's RTL: a copy of the sources with the reset fix taken back by a
# patch; the layout is made from their netlist, and the reset ECO stage brings it to the sources
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_PATCH := eco/reset_fix/base.patch
BASE_RTL := $(addprefix $(BASE_SRC)/,$(RTL_FILES))
BASE_SYNTH_DIR := $(BASE_DIR)/synth

include tools/synth.mk
include tools/pnr.mk
include scripts/eco_checks.mk
include flow/flow.mk
include tools/bench.mk
include tools/activity.mk
include protocol/model.mk
include tools/netsim.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/spares.mk
include scripts/eco.mk
include tools/eco.mk

SIGNOFF_CONFIG := signoff/iarb_fast.toml

.PHONY: all place ci ci-signoff ci-early docs signoff own-checks own-checks-table netsim-final readme_picture FORCE
FORCE:

all: handoff

place: flow_place

# documents parse without errors
docs:
	@mkdir -p build/doc
	@for f in doc/*.rst; do \
	    python3 -m docutils --halt=warning --report=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; \
	done
	@echo documents parse

# sign-off groups that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# constraints and taps on the placed design
ci-early: $(FLOW_BUILD)/7_repeaters.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/7_repeaters.def


# SLVT share of the placed design
check_slvt_place: $(FLOW_BUILD)/7_repeaters.odb
	python3 scripts/slvt_share.py $(FLOW_BUILD)/7_repeaters.def

# SLVT share of the routed design
check_slvt_final: $(call flow_output,$(FLOW_BUILD)/final.odb)
	$(call eco_given,final.def)
	python3 scripts/slvt_share.py $(CHECK_LAYOUT)/final.def

# the project's own checks on the routed design, each with its failing case; an ECO's netlist keeps the
# released chains, and its rtl is the change's patched copy of the sources
ECO_NETSIM = NETSIM_GIVEN=1 NETSIM_DIR=$(ECO_CHECKS_DIR)/netsim \
    NETSIM_SRC=build/eco/$(CHECK_ECO)/src
netsim-final: $(call flow_output,$(FLOW_BUILD)/final.v)
	$(call eco_given,final.v src/design.json)
	$(MAKE) netsim NETSIM_NETLIST=$(CHECK_LAYOUT)/final.v NETSIM_CHAIN_REPORT=$(FLOW_BUILD)/reports/13_scan_chains.rpt$(if $(CHECK_ECO), $(ECO_NETSIM))
	$(MAKE) reset_race NETSIM_RACE_LAYOUT=$(CHECK_LAYOUT)$(if $(CHECK_ECO), NETSIM_DIR=$(ECO_CHECKS_DIR)/netsim)

OWN_CHECKS = netsim-final check_clocks check_clocks_bad check_gate_lead check_gate_lead_bad bus_repeater_estimate bus_repeater_estimate_bad \
	check_bus_plan_routed check_bus_plan_bad check_utilization check_utilization_bad check_slvt_final check_slvt_share_bad \
	check_floorplan check_floorplan_bad check_handoff_pins check_handoff_pins_bad check_timing_model check_timing_model_bad \
	check_handoff_sdc_bad check_abstract_release check_abstract_release_bad check_spares check_spares_bad \
	check_macro_runs check_macro_runs_bad check_reset_cones check_reset_cones_bad activity activity_bad activity_mutants
own-checks: $(OWN_CHECKS)

# every own check run to its end, with a line for each in build/own_checks.txt
own-checks-table:
	@mkdir -p build/own_checks
	@: > build/own_checks.txt
	@status=0; for check in $(OWN_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) $$check > build/own_checks/$$check.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	    printf '%-28s %-5s %5d s\n' $$check $$result $$(( $$(date +%s) - start )) | tee -a build/own_checks.txt; \
	done; exit $$status

# every level from the sources to GDS and the hand-off views, then sign-off and every own check, each run
# to its end so that one failure hides no other; SIGNOFF_ARGS passes --record or --release to the sign-off
signoff: handoff $(SYNTH_NETLIST)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks-table || status=1; \
	exit $$status

# the small picture of the routed layout that the README shows
# the routed DEF is read as it stands and is no prerequisite, so that drawing never reruns the layout
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
readme_picture: flow/picture.py
	$(PICTURE_PYTHON) flow/picture.py $(FLOW_BUILD)/final.def runs/layout.png
