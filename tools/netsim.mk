NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 4
NETSIM_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/7_repeaters.v
NETSIM_CHAIN_REPORT ?= $(dir $(NETSIM_NETLIST))reports/6_scan_chains.rpt
NETSIM_KIT ?= $(FLOW_HOME)/platforms/asap7

# broken copies of the netlist: CHAIN:FLOP, counted from scan_in
NETSIM_CUT ?= 5:423
NETSIM_SWAP ?= 2:300,9:300
NETSIM_BAD_RTL ?= tests/cases/reset_x_owed_no_reset.patch

# a patched copy of the sources, such as an ECO change's, with its own design.json
NETSIM_SRC ?=
NETSIM_IN_SRC = $(if $(NETSIM_SRC),$(addprefix $(NETSIM_SRC)/,$(1)),$(1))
NETSIM_JSON := python3 -c 'import json, sys; d = json.load(open("$(call NETSIM_IN_SRC,design.json)")); print(eval(sys.argv[1]))'
NETSIM_RTL := $(call NETSIM_IN_SRC,$(shell $(NETSIM_JSON) '" ".join(d["files"])'))
NETSIM_MACROS := $(shell $(NETSIM_JSON) '" ".join("models/" + m + ".v" for m in d["macros"])')
NETSIM_CELLS := $(NETSIM_DIR)/cells/cells.f
NETSIM_STAGE = $(basename $(notdir $(NETSIM_NETLIST)))

# a netlist given as it stands, such as an ECO's, is read without a rule that could remake it
NETSIM_GIVEN ?=
NETSIM_INPUTS = $(if $(NETSIM_GIVEN),,$(NETSIM_NETLIST) $(NETSIM_CHAIN_REPORT))

# four states, zero delay, the kit's models without their timing checks
POPPY_NETSIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

.PHONY: netsim scan_flush scan_flush_bad scan_flush_bad_cut scan_flush_bad_swap reset_x reset_x_rtl reset_x_netlist reset_x_bad

netsim: scan_flush scan_flush_bad reset_x reset_x_bad

# LVT and SLVT models renamed from the kit's RVT ones
$(NETSIM_CELLS): scripts/netsim_cells.py
	@mkdir -p $(@D)
	@python3 scripts/netsim_cells.py --models $(NETSIM_KIT)/verilog/stdcell --liberty $(NETSIM_KIT)/lib/NLDM \
	  -o $(@D) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; rm -f $@; exit 1; }
	@cat $(@D)/cells.log

# trace the chains against the report, then shift a flush through all of them at once;
# arguments: netlist, run folder, chain report
define netsim_scan_flush
mkdir -p $(2); rm -f $(2)/scan_chains.svh $(2)/sim.log; start=$$(date +%s%N); \
python3 scripts/scan_chains.py --netlist $(1) --report $(3) --models $(NETSIM_KIT)/verilog/stdcell \
  --include $(2)/scan_chains.svh --chains $(2)/chains.json > $(2)/trace.log 2>&1; traced=$$?; \
sed 's/^/trace: /' $(2)/trace.log; \
simulated=1; \
if [ -s $(2)/scan_chains.svh ]; then \
  $(POPPY_NETSIM) --top scan_flush_tb +incdir+$(2) tests/scan_flush_tb.sv $(1) $(NETSIM_MACROS) \
    -f $(NETSIM_CELLS) > $(2)/sim.log 2>&1; simulated=$$?; \
  grep -E '^(scan flush|chain |SCAN FLUSH|ERROR)' $(2)/sim.log || tail -20 $(2)/sim.log; \
fi; \
echo "scan flush of $(1): $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $(2)/sim.log"; \
[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(2)/sim.log
endef

scan_flush: $(NETSIM_CELLS) $(NETSIM_INPUTS) scripts/scan_chains.py tests/scan_flush_tb.sv
	@$(call netsim_scan_flush,$(NETSIM_NETLIST),$(NETSIM_DIR)/scan_flush/$(NETSIM_STAGE),$(NETSIM_CHAIN_REPORT))

# each broken copy must fail in simulation on exactly the chains it broke; arguments: case, break option
define netsim_scan_flush_fails
@dir=$(NETSIM_DIR)/scan_flush_bad/$(NETSIM_STAGE)/$(1); mkdir -p $$dir; \
python3 scripts/scan_chains.py --netlist $(NETSIM_NETLIST) --report $(NETSIM_CHAIN_REPORT) \
  --models $(NETSIM_KIT)/verilog/stdcell --include $$dir/good.svh --chains $$dir/good.json > $$dir/good.log 2>&1 \
  || { cat $$dir/good.log; exit 1; }; \
python3 scripts/scan_break.py --netlist $(NETSIM_NETLIST) --chains $$dir/good.json $(2) \
  -o $$dir/iarb_$(1).v --expect $$dir/expect.txt || exit 1; \
if ( $(call netsim_scan_flush,$$dir/iarb_$(1).v,$$dir,$(NETSIM_CHAIN_REPORT)) ); then \
  echo "scan flush passed the $(1) case"; exit 1; \
fi; \
failed=$$(grep -E '^chain .* FAIL' $$dir/sim.log | awk '{print $$2}' | tr '\n' ' ' | sed 's/ $$//'); \
expected=$$(cat $$dir/expect.txt); \
if [ "$$failed" != "$$expected" ]; then \
  echo "scan flush of the $(1) case failed chains '$$failed', not '$$expected'"; exit 1; \
fi; \
echo "scan flush of the $(1) case fails as it must, on chains $$failed"
endef

scan_flush_bad: scan_flush_bad_cut scan_flush_bad_swap

scan_flush_bad_cut: $(NETSIM_CELLS) $(NETSIM_INPUTS) scripts/scan_break.py
	$(call netsim_scan_flush_fails,cut,--cut $(NETSIM_CUT))

scan_flush_bad_swap: $(NETSIM_CELLS) $(NETSIM_INPUTS) scripts/scan_break.py
	$(call netsim_scan_flush_fails,swap,--swap $(NETSIM_SWAP))

# resets, idle and a few transfers from an unknown start; arguments: sources, run folder, name
define netsim_reset_x
mkdir -p $(2); rm -f $(2)/sim.log; start=$$(date +%s%N); \
$(POPPY_NETSIM) --top reset_x_tb tests/reset_x_tb.sv $(1) $(NETSIM_MACROS) -f $(NETSIM_CELLS) > $(2)/sim.log 2>&1; \
status=$$?; \
grep -E '^(RESET X|reset x|ERROR)' $(2)/sim.log || tail -20 $(2)/sim.log; \
echo "four-state reset check of the $(3): $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $(2)/sim.log"; \
[ $$status -eq 0 ] && grep -q '^RESET X PASS' $(2)/sim.log
endef

reset_x: reset_x_rtl reset_x_netlist

reset_x_rtl: $(NETSIM_CELLS) $(NETSIM_RTL) tests/reset_x_tb.sv
	@$(call netsim_reset_x,$(NETSIM_RTL),$(NETSIM_DIR)/reset_x/rtl,rtl)

reset_x_netlist: $(NETSIM_CELLS) $(if $(NETSIM_GIVEN),,$(NETSIM_NETLIST)) tests/reset_x_tb.sv
	@$(call netsim_reset_x,$(NETSIM_NETLIST),$(NETSIM_DIR)/reset_x/$(NETSIM_STAGE),netlist $(NETSIM_NETLIST))

# a copy of the rtl with one control register left without reset must show unknown outputs
NETSIM_BAD_DIR := $(NETSIM_DIR)/reset_x_bad

reset_x_bad: $(NETSIM_CELLS) $(NETSIM_RTL) $(NETSIM_BAD_RTL) tests/reset_x_tb.sv
	@rm -rf $(NETSIM_BAD_DIR); mkdir -p $(NETSIM_BAD_DIR); \
	cp --parents $(NETSIM_RTL) $(NETSIM_BAD_DIR); \
	patch -s -d $(NETSIM_BAD_DIR)$(if $(NETSIM_SRC),/$(NETSIM_SRC)) -p1 --no-backup-if-mismatch < $(NETSIM_BAD_RTL) || exit 1; \
	if ( $(call netsim_reset_x,$(addprefix $(NETSIM_BAD_DIR)/,$(NETSIM_RTL)),$(NETSIM_BAD_DIR),rtl patched by $(NETSIM_BAD_RTL)) ); then \
	  echo "the reset check passed the patched rtl"; exit 1; \
	fi; \
	if ! grep -q 'unknown samples on control outputs' $(NETSIM_BAD_DIR)/sim.log; then \
	  echo "the patched rtl failed for another reason than unknown outputs"; exit 1; \
	fi; \
	echo "the reset check fails the patched rtl as it must"

# resets that fall close to a ring_clk edge, on the routed layout with its delays at the slow corner and
# the timing checks on; the synchronizers' own flops sample asynchronous edges and keep no checks
# The layout is read as it stands, without a rule that could remake it, and its delays are written
# anew on every run.
NETSIM_RACE_LAYOUT ?= $(or $(FLOW_BUILD),build/flow)
NETSIM_RACE_DIR ?= $(NETSIM_DIR)/reset_race
NETSIM_RACE_ASYNC ?= u_sync.u_*_sync.meta* u_rst_core.* u_rst_ring.* u_sync.u_link_reset.*
NETSIM_RACE_ARGS ?=
POPPY_RACE = poppy sim --timescale-override 1ns/1ps -sdf_mtm max +neg_tchk -tchk_xgen --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS)

.PHONY: reset_race

reset_race: $(NETSIM_CELLS) scripts/write_sdf.tcl scripts/sdf_drop_checks.py tests/reset_race_tb.sv
	@dir=$(NETSIM_RACE_DIR); layout=$(NETSIM_RACE_LAYOUT); \
	for file in $$layout/final.odb $$layout/final.v; do [ -s $$file ] || { echo "$$file is missing"; exit 1; }; done; \
	rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s%N); \
	FLOW_BUILD=$$layout SDF_FILE=$$dir/iarb.sdf $(PNR) -log $$dir/sdf.log scripts/write_sdf.tcl > /dev/null 2>&1 \
	  || { tail -20 $$dir/sdf.log; exit 1; }; \
	python3 scripts/sdf_drop_checks.py --sdf $$dir/iarb.sdf $(foreach pattern,$(NETSIM_RACE_ASYNC),--instance '$(pattern)') \
	  --list $$dir/unchecked.txt -o $$dir/race.sdf || exit 1; \
	echo "delays of $$layout/final.odb: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	$(POPPY_RACE) --top reset_race_tb -sdf max:reset_race_tb.dut=$$dir/race.sdf -tchk_report $$dir/violations.txt \
	  tests/reset_race_tb.sv $$layout/final.v $(NETSIM_MACROS) -f $(NETSIM_CELLS) \
	  +unchecked=$$dir/unchecked.txt $(NETSIM_RACE_ARGS) > $$dir/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(RESET RACE|reset race|ERROR)' $$dir/sim.log || tail -20 $$dir/sim.log; \
	grep -E '^\[tchk\]' $$dir/sim.log; \
	echo "reset race on $$layout: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log $$dir/sim.log"; \
	[ $$status -eq 0 ] && grep -q '^RESET RACE PASS' $$dir/sim.log
