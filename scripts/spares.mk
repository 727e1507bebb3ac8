SPARE_INPUTS = scripts/check_spares.tcl flow/settings.tcl
SPARE_BUILD ?= $(if $(CHECK_ECO),$(ECO_CHECKS_DIR)/spares,build/spares)

.PHONY: check_spares check_spares_bad

# spare cells of the routed design against the spare stage's placement and the plan; on an ECO layout,
# against the released placement, with the taken spares connected as the change list says
SPARE_CHANGES = $(if $(CHECK_ECO),CHECK_CHANGES=$(CHECK_CHANGES) )
check_spares: $(call flow_output,$(FLOW_BUILD)/final.def $(FLOW_BUILD)/7_spares.odb) $(SPARE_INPUTS)
	$(call eco_given,final.def reports/eco_spares.rpt)
	$(eco_same_list)
	mkdir -p $(SPARE_BUILD)
	$(SPARE_CHANGES)CHECK_DEF=$(CHECK_LAYOUT)/final.def CHECK_PLACED_DEF=$(FLOW_BUILD)/7_spares.def CHECK_REPORT=$(SPARE_BUILD)/spares.rpt \
	    $(CHECK_RUN) -log $(SPARE_BUILD)/spares.log scripts/check_spares.tcl

# bad copies of the routed design: a spare moved by one site, a spare resized, a spare output
# on its tie net, and the reach cut to 10 um, each of which must fail for its own reason; an ECO
# layout adds an input of a taken spare on another net of the change, an input of a spare that the
# change leaves on a net of it, and the released layout, whose taken spares are still tied off
SPARE_CASES = moved:moved resized:changed.master driving:drive reach:farther.than \
    $(if $(CHECK_ECO),taken:change.list.gives untaken:off.their.island released:change.list.gives)
check_spares_bad: $(call flow_output,$(FLOW_BUILD)/final.def $(FLOW_BUILD)/7_spares.odb) $(SPARE_INPUTS) $(if $(CHECK_ECO),scripts/spare_cases.py)
	$(call eco_given,final.def reports/eco_spares.rpt)
	$(eco_same_list)
	@mkdir -p $(SPARE_BUILD)
	@perl -pe 's/^(\s*- spare_i00_inv_0 \S+ \+ FIXED \( )(\d+)/$$1 . ($$2 + 54)/e' $(CHECK_LAYOUT)/final.def > $(SPARE_BUILD)/case_moved.def
	@perl -pe 's/^(\s*- spare_i00_inv_0 )INVx2_ASAP7_75t_R/$${1}INVx3_ASAP7_75t_R/' $(CHECK_LAYOUT)/final.def > $(SPARE_BUILD)/case_resized.def
	@perl -pe 's/^(\s*- spare_i00_tie_0 )/$${1}( spare_i00_inv_0 Y ) /' $(CHECK_LAYOUT)/final.def > $(SPARE_BUILD)/case_driving.def
	@ln -sf $(abspath $(CHECK_LAYOUT)/final.def) $(SPARE_BUILD)/case_reach.def
	$(if $(CHECK_ECO),@python3 scripts/spare_cases.py --def $(CHECK_LAYOUT)/final.def --changes $(CHECK_CHANGES) \
	    --taken $(SPARE_BUILD)/case_taken.def --untaken $(SPARE_BUILD)/case_untaken.def)
	$(if $(CHECK_ECO),@ln -sf $(abspath $(FLOW_BUILD)/final.def) $(SPARE_BUILD)/case_released.def)
	@for case in $(SPARE_CASES); do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if [ $$name = reach ]; then extra="CHECK_REACH_UM=10"; else extra=""; fi; \
	    if env $$extra $(SPARE_CHANGES)CHECK_DEF=$(SPARE_BUILD)/case_$$name.def CHECK_PLACED_DEF=$(FLOW_BUILD)/7_spares.def \
	        $(CHECK_RUN) scripts/check_spares.tcl > $(SPARE_BUILD)/case_$$name.log 2>&1; then \
	        echo "check_spares passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL.*$$reason" $(SPARE_BUILD)/case_$$name.log > /dev/null || \
	        { echo "the $$name case failed for another reason"; grep '^FAIL' $(SPARE_BUILD)/case_$$name.log; exit 1; }; \
	    grep '^FAIL' $(SPARE_BUILD)/case_$$name.log | sed "s/^/$$name: /"; \
	done
	@rm -f $(SPARE_BUILD)/case_*.def
	@echo "check_spares fails each bad case"
