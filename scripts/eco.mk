# metal-only ECO on the released layout of FLOW_BUILD, each change into a folder of its own
ECO_NAME ?=
ECO_DIR := build/eco
ECO_BUILD ?= $(ECO_DIR)/$(ECO_NAME)
ECO_CHANGES ?= eco/$(ECO_NAME)/changes.txt
ECO_BASE_SUM := eco/base.sha256
ECO_BASE_FILES := final.def final.odb final.spef
ECO_BASE_GDS ?= $(FLOW_BUILD)/final.gds
ECO_SCRIPTS := flow/eco.tcl flow/settings.tcl flow/common.tcl tools/eco/check.tcl tools/hooks/bus_layers.tcl \
    $(BUS_PLAN_DOC) $(wildcard scripts/busplan/*.tcl)
ECO_OUTPUTS := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef

.PHONY: eco eco_gds eco_base_sum eco_base_gds check_eco_base check_eco_base_bad

# the base is taken only as released: every file that the sum file lists must match it
define eco_check_base
	@grep -q ' final.def$$' $(ECO_BASE_SUM) || { echo "$(ECO_BASE_SUM) lists no final.def"; exit 1; }
	@grep -v '^#' $(ECO_BASE_SUM) | while read sum file; do \
	    [ -r $(FLOW_BUILD)/$$file ] || { echo "$(FLOW_BUILD)/$$file is missing"; exit 1; }; \
	    [ "$$(sha256sum < $(FLOW_BUILD)/$$file | cut -d' ' -f1)" = "$$sum" ] || \
	        { echo "$(FLOW_BUILD)/$$file is not the released base of $(ECO_BASE_SUM)"; exit 1; }; \
	done
	@echo "$(FLOW_BUILD) is the released base"
endef

# written once at release, from the layout that is handed off
eco_base_sum:
	@for file in $(ECO_BASE_FILES); do [ -r $(FLOW_BUILD)/$$file ] || { echo "$(FLOW_BUILD)/$$file is missing"; exit 1; }; done
	@{ echo "# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=$(FLOW_BUILD)"; \
	  for file in $(ECO_BASE_FILES); do echo "$$(sha256sum < $(FLOW_BUILD)/$$file | cut -d' ' -f1) $$file"; done; } > $(ECO_BASE_SUM)
	cat $(ECO_BASE_SUM)

eco: $(ECO_OUTPUTS) $(ECO_BUILD)/final.gds

# the flow's build folder is only read, so it is no prerequisite here: the sums stand for it
$(ECO_OUTPUTS) &: $(ECO_CHANGES) $(ECO_BASE_SUM) $(ECO_SCRIPTS)
	$(eco_check_base)
	rm -f $(ECO_OUTPUTS)
	mkdir -p $(ECO_BUILD)/reports
	ECO_BUILD=$(ECO_BUILD) ECO_CHANGES=$(ECO_CHANGES) $(PNR) -log $(ECO_BUILD)/eco.log flow/eco.tcl

eco_gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: scripts/merge_gds.py $(ECO_BUILD)/final.def
	$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty 'fakeregfile_.*' --out $@

# a base folder without its GDS gets one merged from its checked DEF, as the flow merges it
eco_base_gds:
	$(eco_check_base)
	mkdir -p $(ECO_DIR)/base
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FLOW_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --empty 'fakeregfile_.*' --out $(ECO_DIR)/base/final.gds

# the layers below the first metal of the ECO layout against the released one
check_eco_base: scripts/check_eco_base.py $(ECO_BUILD)/final.gds
	$(GDS_PYTHON) scripts/check_eco_base.py --released $(ECO_BASE_GDS) --eco $(ECO_BUILD)/final.gds \
	    --report $(ECO_BUILD)/reports/check_eco_base.rpt

# copies of the released GDS with one cell moved by a site and one swapped for another size, a missing
# file and an unreadable one: each must fail, the first two on the layers
ECO_BAD := $(ECO_DIR)/bad
check_eco_base_bad: scripts/check_eco_base.py eco/bad_gds.py
	@mkdir -p $(ECO_BAD)
	$(GDS_PYTHON) eco/bad_gds.py --released $(ECO_BASE_GDS) --moved $(ECO_BAD)/moved.gds --resized $(ECO_BAD)/resized.gds
	@echo "not a layout" > $(ECO_BAD)/unreadable.gds
	@rm -f $(ECO_BAD)/missing.gds
	@for case in moved:'layer .* differs' resized:'layer .* differs' missing:'cannot read' unreadable:'cannot read'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(GDS_PYTHON) scripts/check_eco_base.py --released $(ECO_BASE_GDS) --eco $(ECO_BAD)/$$name.gds \
	        > $(ECO_BAD)/$$name.log 2>&1; then echo "check_eco_base passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL.*$$reason" $(ECO_BAD)/$$name.log > /dev/null || \
	        { echo "the $$name case failed for another reason"; tail -5 $(ECO_BAD)/$$name.log; exit 1; }; \
	    grep '^FAIL' $(ECO_BAD)/$$name.log | head -3 | sed "s/^/$$name: /"; \
	done
	@echo "check_eco_base fails each bad case"

# each change: patched copies of the sources, the bench on them, its change list on the spares; a change
# in eco/NAME is declared with $(eval $(call eco_change,NAME,PATCHES,MAP OPTIONS)) and, in tools/eco.mk,
# $(eval $(call eco_synth,NAME))
ECO_COPIED := design.json rtl tb doc models

define eco_change
$(1)_DIR := $(ECO_DIR)/$(1)
$(1)_SRC := $(ECO_DIR)/$(1)/src
$(1)_PATCHES := $(2)

.PHONY: eco_$(1)_src eco_$(1)_bench eco_$(1)_changes

eco_$(1)_src: $$($(1)_SRC)/.patched
$$($(1)_SRC)/.patched: $$($(1)_PATCHES) eco/design_json.py $(RTL_FILES) design.json $(wildcard tb/*.sv) doc/interface.rst $(wildcard models/*.v)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r $(ECO_COPIED) $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	python3 eco/design_json.py --src $$($(1)_SRC) --out $$($(1)_DIR)/design.json
	touch $$@

eco_$(1)_bench: $$($(1)_SRC)/.patched
	$$(MAKE) --no-print-directory -C $$($(1)_SRC) -f $$(CURDIR)/tools/bench.mk bench BENCH_DIR=$$(abspath $$($(1)_DIR))/bench

# written once from the released DEF and committed; the ECO stage reads only the committed list
eco_$(1)_changes: eco/map_spares.py eco/$(1)/logic.txt
	$$(eco_check_base)
	python3 eco/map_spares.py --def $$(FLOW_BUILD)/final.def --logic eco/$(1)/logic.txt --out eco/$(1)/changes.txt $(3)
endef

# the stage and its checks need the change named
ifneq ($(filter eco eco_gds check_eco_base eco_checks,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error ECO_NAME must name the change, whose list is eco/ECO_NAME/changes.txt)
endif
endif
