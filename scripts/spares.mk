SPARE_INPUTS = scripts/check_spares.tcl flow/settings.tcl
SPARE_BUILD ?= build/spares

.PHONY: check_spares check_spares_bad

# spare cells of the routed design against the spare stage's placement and the plan
check_spares: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/7_spares.odb $(SPARE_INPUTS)
	mkdir -p $(SPARE_BUILD)
	CHECK_DEF=$(FLOW_BUILD)/final.def CHECK_PLACED_DEF=$(FLOW_BUILD)/7_spares.def CHECK_REPORT=$(SPARE_BUILD)/spares.rpt \
	    $(CHECK_RUN) -log $(SPARE_BUILD)/spares.log scripts/check_spares.tcl

# bad copies of the routed design: a spare moved by one site, a spare resized, a spare output
# on its tie net, and the reach cut to 10 um, each of which must fail for its own reason
check_spares_bad: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/7_spares.odb $(SPARE_INPUTS)
	@mkdir -p $(SPARE_BUILD)
	@perl -pe 's/^(\s*- spare_i00_inv_0 \S+ \+ FIXED \( )(\d+)/$$1 . ($$2 + 54)/e' $(FLOW_BUILD)/final.def > $(SPARE_BUILD)/case_moved.def
	@perl -pe 's/^(\s*- spare_i00_inv_0 )INVx2_ASAP7_75t_R/$${1}INVx3_ASAP7_75t_R/' $(FLOW_BUILD)/final.def > $(SPARE_BUILD)/case_resized.def
	@perl -pe 's/^(\s*- spare_i00_tie_0 )/$${1}( spare_i00_inv_0 Y ) /' $(FLOW_BUILD)/final.def > $(SPARE_BUILD)/case_driving.def
	@ln -sf $(abspath $(FLOW_BUILD)/final.def) $(SPARE_BUILD)/case_reach.def
	@for case in moved:moved resized:changed.master driving:drive reach:farther.than; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if [ $$name = reach ]; then extra="CHECK_REACH_UM=10"; else extra=""; fi; \
	    if env $$extra CHECK_DEF=$(SPARE_BUILD)/case_$$name.def CHECK_PLACED_DEF=$(FLOW_BUILD)/7_spares.def \
	        $(CHECK_RUN) scripts/check_spares.tcl > $(SPARE_BUILD)/case_$$name.log 2>&1; then \
	        echo "check_spares passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL.*$$reason" $(SPARE_BUILD)/case_$$name.log > /dev/null || \
	        { echo "the $$name case failed for another reason"; grep '^FAIL' $(SPARE_BUILD)/case_$$name.log; exit 1; }; \
	    grep '^FAIL' $(SPARE_BUILD)/case_$$name.log | sed "s/^/$$name: /"; \
	done
	@rm -f $(SPARE_BUILD)/case_*.def
	@echo "check_spares fails each bad case"
