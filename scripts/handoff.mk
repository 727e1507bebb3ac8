HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iarb_$(corner).lib $(HANDOFF_DIR)/iarb_shift_$(corner).lib)
PIN_CHECK_INPUTS = scripts/check_handoff_pins.py scripts/interface_table.py doc/interface.rst doc/integration.rst

.PHONY: check_handoff_pins check_handoff_pins_bad check_handoff_lef check_handoff_lef_bad check_timing_model check_timing_model_bad \
    check_handoff_sdc_bad check_abstract_release check_abstract_release_bad handoff_checks

# pins of the LEF abstract and of every Liberty model against the interface and the pin plan
check_handoff_pins: $(HANDOFF_DIR)/iarb.lef $(HANDOFF_MODELS) $(PIN_CHECK_INPUTS)
	python3 scripts/check_handoff_pins.py --lef $(HANDOFF_DIR)/iarb.lef --liberty $(HANDOFF_MODELS)

# swapped, moved, relayered and missing pins, a narrowed bus, an unreadable interface and a missing model
check_handoff_pins_bad: $(HANDOFF_DIR)/iarb.lef $(HANDOFF_DIR)/iarb_slow.lib $(PIN_CHECK_INPUTS) tests/cases/handoff_pins_cases.py
	python3 tests/cases/handoff_pins_cases.py --lef $(HANDOFF_DIR)/iarb.lef --liberty $(HANDOFF_DIR)/iarb_slow.lib \
	    --out $(HANDOFF_CHECKS)/pin_cases

# the released abstract, written by the hand-off's extraction session from the released layout, which
# the base's sums vouch for; the session's SPEF and netlist are not kept
RELEASED_LEF_DIR = build/eco_checks/released
$(RELEASED_LEF_DIR)/iarb.lef: eco/base.sha256 flow/handoff.tcl
	$(eco_check_base)
	rm -rf $(RELEASED_LEF_DIR)
	mkdir -p $(RELEASED_LEF_DIR)/work
	FLOW_BUILD=$(FLOW_BUILD) HANDOFF_VIEW=extract HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_DIR=$(RELEASED_LEF_DIR) \
	    HANDOFF_WORK=$(RELEASED_LEF_DIR)/work $(PNR) -log $(RELEASED_LEF_DIR)/work/extract_func_slow.log flow/handoff.tcl
	rm -f $(RELEASED_LEF_DIR)/iarb_slow.spef $(RELEASED_LEF_DIR)/iarb.v

# the abstract's pins against the released abstract's, since a metal-only change must leave them alone
check_handoff_lef: $(HANDOFF_DIR)/iarb.lef $(RELEASED_LEF_DIR)/iarb.lef scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py --lef $(HANDOFF_DIR)/iarb.lef --released $(RELEASED_LEF_DIR)/iarb.lef

# copies of the abstract with a pin moved by 36 nm, a pin on another layer, two pins swapped and a pin
# renamed, each of which must fail for its own reason
LEF_CASES = $(HANDOFF_CHECKS)/lef_cases
check_handoff_lef_bad: $(HANDOFF_DIR)/iarb.lef $(RELEASED_LEF_DIR)/iarb.lef scripts/compare_lef_pins.py
	@mkdir -p $(LEF_CASES)
	@perl -0777 -pe 's/(^  PIN clk\n.*?RECT +\S+ +)(\S+)( +\S+ +)(\S+)/$$1 . ($$2 + 0.036) . $$3 . ($$4 + 0.036)/mse' \
	    $(HANDOFF_DIR)/iarb.lef > $(LEF_CASES)/moved.lef
	@perl -0777 -pe 's/(^  PIN rst_n\n.*?LAYER )M4/$${1}M6/ms' $(HANDOFF_DIR)/iarb.lef > $(LEF_CASES)/layer.lef
	@perl -0777 -pe 's/(^  PIN clk\n.*?^  END clk\n)(^  PIN crd_ready\n.*?^  END crd_ready\n)/$$2$$1/ms' \
	    $(HANDOFF_DIR)/iarb.lef > $(LEF_CASES)/order.lef
	@perl -0777 -pe 's/^  (PIN|END) scan_en\n/  $$1 scan_enable\n/mg' $(HANDOFF_DIR)/iarb.lef > $(LEF_CASES)/renamed.lef
	@for case in moved:differ.in.shape layer:differ.in.layer order:another.order renamed:missing; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/compare_lef_pins.py --lef $(LEF_CASES)/$$name.lef --released $(RELEASED_LEF_DIR)/iarb.lef \
	        > $(LEF_CASES)/$$name.log 2>&1; then echo "the pin comparison passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL.*$$reason" $(LEF_CASES)/$$name.log > /dev/null || \
	        { echo "the $$name case failed for another reason"; grep '^FAIL' $(LEF_CASES)/$$name.log; exit 1; }; \
	    grep '^FAIL' $(LEF_CASES)/$$name.log | sed "s/^/$$name: /"; \
	done
	@echo "the pin comparison fails each bad case"

# the abstract against that of release 2.0, whose slot the chip keeps for both speed grades: the outline and
# every signal pin alike, and each supply pin with every shape of 2.0, to which it may add straps
RELEASE_ABSTRACT = tests/golden/iarb_2.0_abstract.lef
check_abstract_release: $(HANDOFF_DIR)/iarb.lef $(RELEASE_ABSTRACT) scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py --supply-superset --lef $(HANDOFF_DIR)/iarb.lef --released $(RELEASE_ABSTRACT)

# the moved, relayered, swapped and renamed pins of check_handoff_lef_bad, and a VDD strap of 2.0 taken out
RELEASE_CASES = $(HANDOFF_CHECKS)/release_cases
check_abstract_release_bad: $(HANDOFF_DIR)/iarb.lef $(RELEASE_ABSTRACT) scripts/compare_lef_pins.py
	@mkdir -p $(RELEASE_CASES)
	@perl -0777 -pe 's/(^  PIN clk\n.*?RECT +\S+ +)(\S+)( +\S+ +)(\S+)/$$1 . ($$2 + 0.036) . $$3 . ($$4 + 0.036)/mse' \
	    $(HANDOFF_DIR)/iarb.lef > $(RELEASE_CASES)/moved.lef
	@perl -0777 -pe 's/(^  PIN rst_n\n.*?LAYER )M4/$${1}M6/ms' $(HANDOFF_DIR)/iarb.lef > $(RELEASE_CASES)/layer.lef
	@perl -0777 -pe 's/(^  PIN clk\n.*?^  END clk\n)(^  PIN crd_ready\n.*?^  END crd_ready\n)/$$2$$1/ms' \
	    $(HANDOFF_DIR)/iarb.lef > $(RELEASE_CASES)/order.lef
	@perl -0777 -pe 's/^  (PIN|END) scan_en\n/  $$1 scan_enable\n/mg' $(HANDOFF_DIR)/iarb.lef > $(RELEASE_CASES)/renamed.lef
	@perl -0777 -pe 's/(^  PIN VDD\n.*?LAYER M9 ;\n)\s*RECT[^\n]*\n/$$1/ms' $(HANDOFF_DIR)/iarb.lef > $(RELEASE_CASES)/supply.lef
	@for case in moved:differ.in.shape layer:differ.in.layer order:another.order renamed:missing supply:VDD.lacks; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if python3 scripts/compare_lef_pins.py --supply-superset --lef $(RELEASE_CASES)/$$name.lef --released $(RELEASE_ABSTRACT) \
	        > $(RELEASE_CASES)/$$name.log 2>&1; then echo "the release pin comparison passed the $$name case"; exit 1; fi; \
	    grep -E "^FAIL.*$$reason" $(RELEASE_CASES)/$$name.log > /dev/null || \
	        { echo "the $$name case failed for another reason"; grep '^FAIL' $(RELEASE_CASES)/$$name.log; exit 1; }; \
	    grep '^FAIL' $(RELEASE_CASES)/$$name.log | sed "s/^/$$name: /"; \
	done
	@echo "the release pin comparison fails each bad case"

# each corner's functional model in a wrapper against the routed block, both under the interface's budgets
TIMING_CHECK = CHECK_VIEWS=$(HANDOFF_DIR) CHECK_WORK=$(HANDOFF_CHECKS) CHECK_PORTS=$(HANDOFF_CHECKS)/ports.txt
TIMING_TOLERANCE_PS = 2
# a model below the block only costs the chip margin
TIMING_PESSIMISM_PS = 2

$(HANDOFF_CHECKS)/ports.txt: doc/interface.rst scripts/interface_table.py
	mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/interface_table.py doc/interface.rst > $@.new
	mv $@.new $@

$(HANDOFF_CHECKS)/timing_block_%.txt: $(HANDOFF_CHECKS)/ports.txt scripts/check_timing_model.tcl flow/settings.tcl \
    $(HANDOFF_DIR)/iarb.v $(HANDOFF_DIR)/iarb_%.spef $(HANDOFF_DIR)/iarb.sdc $(HANDOFF_DIR)/iarb_%.lib
	rm -f $@
	CHECK_SIDE=block CHECK_CORNER=$* $(TIMING_CHECK) $(CHECK_RUN) -log $(HANDOFF_CHECKS)/timing_block_$*.log scripts/check_timing_model.tcl
	test -s $@

check_timing_model: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_block_$(corner).txt) $(HANDOFF_DIR)/iarb.lef
	for corner in $(HANDOFF_CORNERS); do \
	    CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_TOLERANCE_PS=$(TIMING_TOLERANCE_PS) CHECK_PESSIMISM_PS=$(TIMING_PESSIMISM_PS) CHECK_REPORT=$(HANDOFF_CHECKS)/timing_model_$$corner.rpt \
	        $(TIMING_CHECK) $(CHECK_RUN) -log $(HANDOFF_CHECKS)/timing_model_$$corner.log scripts/check_timing_model.tcl || exit 1; \
	done

# a tolerance under the measured differences, and a model whose crd_ready lost its arcs
check_timing_model_bad: $(HANDOFF_CHECKS)/timing_block_slow.txt $(HANDOFF_DIR)/iarb.lef tests/cases/handoff_model_cut.py
	@if CHECK_SIDE=model CHECK_TOLERANCE_PS=0.1 CHECK_PESSIMISM_PS=0.1 CHECK_REPORT=$(HANDOFF_CHECKS)/timing_bad_tolerance.rpt $(TIMING_CHECK) \
	    $(CHECK_RUN) scripts/check_timing_model.tcl > $(HANDOFF_CHECKS)/timing_bad_tolerance.log 2>&1; then \
	    echo "check_timing_model passed a tolerance of 0.1 ps"; exit 1; fi
	@grep -q '^FAIL .* slack .* in the model' $(HANDOFF_CHECKS)/timing_bad_tolerance.log || \
	    { echo "the 0.1 ps case failed for another reason"; grep FAIL $(HANDOFF_CHECKS)/timing_bad_tolerance.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECKS)/timing_bad_tolerance.log | sed 's/^/tolerance: /'
	@python3 tests/cases/handoff_model_cut.py $(HANDOFF_DIR)/iarb_slow.lib crd_ready $(HANDOFF_CHECKS)/model_cut.lib
	@if CHECK_SIDE=model CHECK_MODEL=$(HANDOFF_CHECKS)/model_cut.lib CHECK_REPORT=$(HANDOFF_CHECKS)/timing_bad_cut.rpt $(TIMING_CHECK) \
	    $(CHECK_RUN) scripts/check_timing_model.tcl > $(HANDOFF_CHECKS)/timing_bad_cut.log 2>&1; then \
	    echo "check_timing_model passed a model without the arcs of crd_ready"; exit 1; fi
	@grep -q '^FAIL crd_out: no setup path in the model' $(HANDOFF_CHECKS)/timing_bad_cut.log || \
	    { echo "the cut model failed for another reason"; grep FAIL $(HANDOFF_CHECKS)/timing_bad_cut.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECKS)/timing_bad_cut.log | sed 's/^/cut: /'
	@echo "check_timing_model fails both bad cases"

# the grep of the handoff recipe must catch constraints that source a file, as the sources do
check_handoff_sdc_bad: constraints/func.sdc constraints/shift.sdc
	@if ! $(sdc_names_files) constraints/func.sdc constraints/shift.sdc; then \
	    echo "the constraint grep misses the source lines"; exit 1; fi
	@echo "the constraint grep catches both sources"

handoff_checks: check_handoff_pins check_handoff_pins_bad check_timing_model check_timing_model_bad check_handoff_sdc_bad \
    check_abstract_release check_abstract_release_bad
