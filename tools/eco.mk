# synthesis and equivalence of the trial change, on the patched copy of the sources
TRIAL_SYNTH := $(TRIAL_DIR)/synth
TRIAL_RTL = $(addprefix $(TRIAL_SRC)/,$(RTL_FILES))

.PHONY: eco_trial_synth eco_trial_equivalence

eco_trial_synth: $(TRIAL_SYNTH)/iarb.v
$(TRIAL_SYNTH)/iarb.v: $(TRIAL_SRC)/.patched tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(TRIAL_SYNTH)
	mkdir -p $(TRIAL_SYNTH)
	gatesyn tools/synth.tcl top=iarb out=$(TRIAL_SYNTH) sdc=$(SYNTH_SDC) "rtl=$(TRIAL_RTL)" \
	  "vt=$(SYNTH_VT)" threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > $(TRIAL_SYNTH)/synth.log 2>&1 \
	  || { tail -40 $(TRIAL_SYNTH)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(TRIAL_SYNTH)/iarb.sdc

# the ECO netlist against the changed RTL, scan_en held at 0 and the chain outputs left out; the checker
# pairs registers by name and found no partner for a spare flop, so the copy that it reads names each
# taken flop after the RTL register of the change list
eco_trial_equivalence: private SYNTH_RTL = $(TRIAL_RTL)
eco_trial_equivalence: private EQ_HINTS = $(TRIAL_SYNTH)/stages
eco_trial_equivalence: private SYNTH_THREADS = 8
eco_trial_equivalence: $(ECO_BUILD)/final.v $(TRIAL_SYNTH)/iarb.v eco/name_registers.py
	mkdir -p $(TRIAL_DIR)/eq_input
	python3 eco/name_registers.py --changes $(ECO_CHANGES) $(ECO_BUILD)/final.v $(TRIAL_DIR)/eq_input/final_named.v
	$(call eqcheck_run,$(TRIAL_DIR)/eq_input/final_named.v,$(TRIAL_DIR)/eq,scan_out)
