HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/iarb_$(corner).lib $(HANDOFF_DIR)/iarb_shift_$(corner).lib)
PIN_CHECK_INPUTS = scripts/check_handoff_pins.py scripts/interface_table.py doc/interface.rst doc/integration.rst

.PHONY: check_handoff_pins check_handoff_pins_bad check_handoff_sdc_bad handoff_checks

# pins of the LEF abstract and of every Liberty model against the interface and the pin plan
check_handoff_pins: $(HANDOFF_DIR)/iarb.lef $(HANDOFF_MODELS) $(PIN_CHECK_INPUTS)
	python3 scripts/check_handoff_pins.py --lef $(HANDOFF_DIR)/iarb.lef --liberty $(HANDOFF_MODELS)

# swapped, moved, relayered and missing pins, a narrowed bus, an unreadable interface and a missing model
check_handoff_pins_bad: $(HANDOFF_DIR)/iarb.lef $(HANDOFF_DIR)/iarb_slow.lib $(PIN_CHECK_INPUTS) tests/cases/handoff_pins_cases.py
	python3 tests/cases/handoff_pins_cases.py --lef $(HANDOFF_DIR)/iarb.lef --liberty $(HANDOFF_DIR)/iarb_slow.lib \
	    --out $(HANDOFF_CHECKS)/pin_cases

# the grep of the handoff recipe must catch constraints that source a file, as the sources do
check_handoff_sdc_bad: constraints/func.sdc constraints/shift.sdc
	@if ! $(sdc_names_files) constraints/func.sdc constraints/shift.sdc; then \
	    echo "the constraint grep misses the source lines"; exit 1; fi
	@echo "the constraint grep catches both sources"

handoff_checks: check_handoff_pins check_handoff_pins_bad check_handoff_sdc_bad
