# synthesis and equivalence of each ECO change, on the patched copy of the sources
define eco_synth
$(1)_SYNTH := $$($(1)_DIR)/synth
$(1)_RTL = $$(addprefix $$($(1)_SRC)/,$$(RTL_FILES))

.PHONY: eco_$(1)_synth eco_$(1)_equivalence eco_$(1)_equivalence_bad eco_$(1)_equivalence_run

eco_$(1)_synth: $$($(1)_SYNTH)/iarb.v
$$($(1)_SYNTH)/iarb.v: $$($(1)_SRC)/.patched tools/synth.tcl $$(SYNTH_SDC)
	rm -rf $$($(1)_SYNTH)
	mkdir -p $$($(1)_SYNTH)
	gatesyn tools/synth.tcl top=iarb out=$$($(1)_SYNTH) sdc=$$(SYNTH_SDC) "rtl=$$($(1)_RTL)" \
	  "vt=$$(SYNTH_VT)" threads=$$(SYNTH_THREADS) effort=$$(SYNTH_EFFORT) > $$($(1)_SYNTH)/synth.log 2>&1 \
	  || { tail -40 $$($(1)_SYNTH)/synth.log; exit 1; }
	cp $$(SYNTH_SDC) $$($(1)_SYNTH)/iarb.sdc

# the ECO netlist against the changed RTL, scan_en held at 0 and the chain outputs left out; the checker
# pairs registers by name and found no partner for a spare flop, so the copy that it reads names each
# taken flop after the RTL register of the change list
eco_$(1)_equivalence: private SYNTH_RTL = $$($(1)_RTL)
eco_$(1)_equivalence: private EQ_HINTS = $$($(1)_SYNTH)/stages
eco_$(1)_equivalence: private SYNTH_THREADS = 8
eco_$(1)_equivalence: $$(ECO_DIR)/$(1)/final.v $$($(1)_SYNTH)/iarb.v eco/name_registers.py
	mkdir -p $$($(1)_DIR)/eq_input
	python3 eco/name_registers.py --changes eco/$(1)/changes.txt $$(ECO_DIR)/$(1)/final.v $$($(1)_DIR)/eq_input/final_named.v
	$$(call eqcheck_run,$$($(1)_DIR)/eq_input/final_named.v,$$($(1)_DIR)/eq,scan_out)

# the same with one spare gate's input on another net of the change, which must fail
eco_$(1)_equivalence_bad: private SYNTH_RTL = $$($(1)_RTL)
eco_$(1)_equivalence_bad: private EQ_HINTS = $$($(1)_SYNTH)/stages
eco_$(1)_equivalence_bad: private SYNTH_THREADS = 8
eco_$(1)_equivalence_bad: $$(ECO_DIR)/$(1)/final.v $$($(1)_SYNTH)/iarb.v eco/name_registers.py eco/break_netlist.py
	mkdir -p $$($(1)_DIR)/eq_input
	python3 eco/name_registers.py --changes eco/$(1)/changes.txt $$(ECO_DIR)/$(1)/final.v $$($(1)_DIR)/eq_input/final_named.v
	python3 eco/break_netlist.py --changes eco/$(1)/changes.txt $$($(1)_DIR)/eq_input/final_named.v $$($(1)_DIR)/eq_input/final_broken.v
	@if $$(MAKE) --no-print-directory eco_$(1)_equivalence_run EQ_RUN_NETLIST=$$($(1)_DIR)/eq_input/final_broken.v \
	    EQ_RUN_DIR=$$($(1)_DIR)/eq_bad > $$($(1)_DIR)/eq_bad.log 2>&1; then \
	    echo "equivalence passed a netlist with a gate on the wrong net"; exit 1; fi
	@grep -m 1 'Verdict' $$($(1)_DIR)/eq_bad.log || { tail -5 $$($(1)_DIR)/eq_bad.log; exit 1; }
	@grep -q 'Verdict: NOT-EQUIVALENT' $$($(1)_DIR)/eq_bad.log || { echo "equivalence failed for another reason"; exit 1; }

eco_$(1)_equivalence_run: private SYNTH_RTL = $$($(1)_RTL)
eco_$(1)_equivalence_run: private EQ_HINTS = $$($(1)_SYNTH)/stages
eco_$(1)_equivalence_run: private SYNTH_THREADS = 8
eco_$(1)_equivalence_run:
	$$(call eqcheck_run,$$(EQ_RUN_NETLIST),$$(EQ_RUN_DIR),scan_out)
endef
