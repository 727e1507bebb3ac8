SYNTH_DIR ?= build/synth
SYNTH_TOP ?= iarb
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VT ?= LVT SLVT
SYNTH_PARAMS ?=
SYNTH_EFFORT ?= medium
SYNTH_THREADS ?= 4
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib

.PHONY: synth equivalence equivalence_place equivalence_final check_slvt_share_bad

synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth_inputs,$(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl scripts/slvt_share.py design.json))

$(SYNTH_NETLIST): $(call stamp,synth_inputs)
	@echo synthesis of $(SYNTH_TOP) into $(SYNTH_DIR) $(SYNTH_PARAMS)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@gatesyn tools/synth.tcl top=$(SYNTH_TOP) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) \
	  "rtl=$(SYNTH_RTL)" "params=$(SYNTH_PARAMS)" "vt=$(SYNTH_VT)" \
	  threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning)|FLOW-04' $(SYNTH_DIR)/synth.log || true
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(SYNTH_TOP).sdc
	@python3 scripts/slvt_share.py $@ > $(SYNTH_DIR)/slvt_share.txt \
	  || { cat $(SYNTH_DIR)/slvt_share.txt; exit 1; }
	@cat $(SYNTH_DIR)/slvt_share.txt

# the base layout's netlist, synthesized alike from the patched copy of the sources
$(eval $(call content_stamp,base_synth_inputs,$(BASE_PATCH) $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl design.json))

$(BASE_SYNTH_DIR)/$(SYNTH_TOP).v: $(call stamp,base_synth_inputs)
	rm -rf $(BASE_SRC) $(BASE_SYNTH_DIR)
	mkdir -p $(BASE_SRC) $(BASE_SYNTH_DIR)
	cp -r rtl design.json $(BASE_SRC)/
	patch -d $(BASE_SRC) -p1 --no-backup-if-mismatch < $(BASE_PATCH)
	@echo synthesis of the base sources into $(BASE_SYNTH_DIR)
	@gatesyn tools/synth.tcl top=$(SYNTH_TOP) out=$(BASE_SYNTH_DIR) sdc=$(SYNTH_SDC) \
	  "rtl=$(BASE_RTL)" "params=$(SYNTH_PARAMS)" "vt=$(SYNTH_VT)" \
	  threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) > $(BASE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(BASE_SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(BASE_SYNTH_DIR)/$(SYNTH_TOP).sdc

# the share check must fail the small over-share case
check_slvt_share_bad: scripts/slvt_share.py tests/cases/slvt_share_over.v
	@if python3 scripts/slvt_share.py tests/cases/slvt_share_over.v; then \
	  echo "slvt_share passed the over-share case"; exit 1; fi

# equivalence of a netlist against the rtl
# the checker refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs in in/
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eq
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DROP_PORTS ?=
empty :=
comma := ,
EQ_LIB_LIST := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(ASAP7_SS_LIBS) $(MACRO_LIBS),'$(lib)'))

define eqcheck_run
	@set -e; run=$$(readlink -f $(2)); hints=$$(readlink -f $(EQ_HINTS)); \
	rm -rf $$run; mkdir -p $$run/in; echo equivalence of $(1) in $$run; \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(3)) --findings $$run/in/ref.findings \
	  -o $$run/in/ref.v $(SYNTH_RTL); \
	python3 tools/eq/drop_ports.py --top $(SYNTH_TOP) $(addprefix --port ,$(3)) $(1) $$run/in/net.v; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|; s|@HINTS@|$$hints|; s|@THREADS@|$(SYNTH_THREADS)|" \
	  -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eq/iarb.yaml.in > $$run/job.yaml; \
	cd $$run && /usr/bin/time -f "eqcheck wall %e s, peak %M kB" eqcheck --config job.yaml
endef

equivalence: $(EQ_NETLIST)
	$(call eqcheck_run,$(EQ_NETLIST),$(EQ_DIR),$(EQ_DROP_PORTS))

# placed design, written from the router's database, with the chain outputs left out
PLACE_DB ?= build/flow/7_repeaters.odb
PLACE_NETLIST := $(SYNTH_DIR)/placed/$(SYNTH_TOP)_placed.v

$(PLACE_NETLIST): $(PLACE_DB) tools/eq/write_netlist.tcl
	mkdir -p $(@D)
	PLACE_DB=$< PLACE_NETLIST=$@ laypnr -exit -no_splash -threads $(SYNTH_THREADS) \
	  tools/eq/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { cat $(@D)/write_netlist.log; exit 1; }

# the placed design is the base layout's, so it is compared with the base sources
equivalence_place: private SYNTH_RTL = $(BASE_RTL)
equivalence_place: private EQ_HINTS = $(BASE_SYNTH_DIR)/stages
equivalence_place: $(PLACE_NETLIST) $(BASE_SYNTH_DIR)/$(SYNTH_TOP).v
	$(call eqcheck_run,$(PLACE_NETLIST),$(SYNTH_DIR)/eq_place,scan_out)

# the routed design after the reset ECO against the sources, with the hints of the base's synthesis,
# whose cells it keeps
FINAL_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/final.v
equivalence_final: private EQ_HINTS = $(BASE_SYNTH_DIR)/stages
equivalence_final: $(FINAL_NETLIST) $(BASE_SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_NETLIST)
	$(call eqcheck_run,$(FINAL_NETLIST),$(SYNTH_DIR)/eq_final,scan_out)
