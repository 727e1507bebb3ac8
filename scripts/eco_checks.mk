# own checks on an ECO layout
# With CHECK_ECO naming a change, the checks read that change's layout in build/eco as it stands, and
# the released layout of FLOW_BUILD where they need a stage before routing. A rule of the flow or of the
# ECO stage could remake those files, so they are no prerequisites, and a missing one fails the check.
CHECK_ECO ?=
ECO_CHECKS_DIR = build/eco_checks/$(CHECK_ECO)
CHECK_LAYOUT = $(if $(CHECK_ECO),build/eco/$(CHECK_ECO),$(FLOW_BUILD))
CHECK_CHANGES = $(if $(CHECK_ECO),eco/$(CHECK_ECO)/changes.txt)
flow_output = $(if $(CHECK_ECO),,$(1))
eco_given = $(if $(CHECK_ECO),@for file in $(addprefix $(CHECK_LAYOUT)/,$(1)) $(CHECK_CHANGES); do \
    [ -s $$file ] || { echo "$$file is missing"; exit 1; }; done)

# the change list may be edited after the layout was made from it, so a check that reads the list first
# compares its taken spares with those that the ECO stage reported
eco_same_list = $(if $(CHECK_ECO),@diff <(awk '$$1 == "take" {print $$2}' $(CHECK_CHANGES) | sort) \
    <(awk '{print $$1}' $(CHECK_LAYOUT)/reports/eco_spares.rpt | sort) > /dev/null || \
    { echo "$(CHECK_CHANGES) takes other spares than $(CHECK_LAYOUT)/reports/eco_spares.rpt lists"; exit 1; })

# every own check on the layout of ECO_NAME, and its hand-off views and their checks
ECO_CHECK_TARGETS = check_eco_base check_eco_base_bad check_spares check_spares_bad netsim-final \
    check_clocks check_clocks_bad check_bus_plan_routed check_bus_plan_bad check_floorplan_routed check_floorplan_bad \
    check_utilization check_utilization_bad check_slvt_final check_slvt_share_bad \
    handoff check_handoff_pins check_handoff_pins_bad check_handoff_lef check_handoff_lef_bad \
    check_timing_model check_timing_model_bad check_handoff_sdc_bad
ECO_CHECK_FILES = final.odb final.def final.v final.spef final.gds
ECO_CHECK_CHANGES ?= eco/$(ECO_NAME)/changes.txt

.PHONY: eco_checks

# each check runs to its end in a make of its own, and the table gives each one's result; the base-layer
# check names the ECO's GDS as a prerequisite, so the ECO's files are marked old for it
eco_checks:
	@mkdir -p build/eco_checks/$(ECO_NAME)/logs
	@set -o pipefail; summary=build/eco_checks/$(ECO_NAME)/summary.txt; status=0; start=$$(date +%s); \
	{ echo "own checks on build/eco/$(ECO_NAME) at commit $$(git rev-parse --short HEAD)"; \
	  (cd build/eco/$(ECO_NAME) && sha256sum $(ECO_CHECK_FILES)) | sed 's/^/  /'; \
	  sha256sum $(ECO_CHECK_CHANGES) | sed 's/^/  /'; echo; } > $$summary.new; \
	for target in $(ECO_CHECK_TARGETS); do \
	    begun=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target CHECK_ECO=$(ECO_NAME) CHECK_CHANGES=$(ECO_CHECK_CHANGES) \
	        ECO_BAD=build/eco_checks/$(ECO_NAME)/eco_base_bad \
	        $(foreach file,$(ECO_CHECK_FILES),-o build/eco/$(ECO_NAME)/$(file)) 2>&1 | tee build/eco_checks/$(ECO_NAME)/logs/$$target.log; then result=pass; else result=FAIL; status=1; fi; \
	    printf '%-28s %-5s %5d s\n' $$target $$result $$(( $$(date +%s) - begun )) >> $$summary.new; \
	done; \
	printf '%-28s %-5s %5d s\n' "all" $$([ $$status = 0 ] && echo pass || echo FAIL) $$(( $$(date +%s) - start )) >> $$summary.new; \
	mv $$summary.new $$summary; cat $$summary; exit $$status
