BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.0
BENCH_CACHE := $(BENCH_DIR)/poppy-cache
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_RTL ?= rtl

# sources and runs as design.json lists them; a run is named after its plusargs
BENCH_JSON := python3 -c 'import json, sys; d = json.load(open("design.json")); b = d["bench"]; print(eval(sys.argv[1]))'
BENCH_TOP := $(shell $(BENCH_JSON) 'b["top"]')
BENCH_TIMESCALE := $(shell $(BENCH_JSON) 'b.get("timescale", "1ns/1ps")')
BENCH_SOURCES := $(shell $(BENCH_JSON) '" ".join(b["files"] + [f.replace("rtl/", "$(BENCH_RTL)/", 1) for f in d["files"]] + ["models/" + m + ".v" for m in d["macros"]])')
BENCH_RUNS := $(shell $(BENCH_JSON) '" ".join(a.replace("+", "").replace(" ", ",") for a in b["plusargs"])')

# the kit's clock gate has no model for the simulator: a latch and an AND, as in its Liberty
BENCH_CELLS := $(BENCH_DIR)/cells/asap7_icg.sv

POPPY_BENCH = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
	--threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_CACHE) \
	$(BENCH_SOURCES) $(BENCH_CELLS)

.PHONY: bench bench-build bench-clean bench-mutants

$(BENCH_CELLS):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	    'module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	    '  logic enable;' \
	    '  always_latch if (!CLK) enable = ENA | SE;' \
	    '  assign GCLK = CLK & enable;' \
	    'endmodule' > $@

bench-build: $(BENCH_CELLS)
	@mkdir -p $(BENCH_LOGS)
	$(POPPY_BENCH) --lint-only > $(BENCH_LOGS)/build.log 2>&1 || (tail -20 $(BENCH_LOGS)/build.log; exit 1)

# every run; a run passes when the simulator exits 0 and the bench's last word is BENCH PASS
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$(BENCH_LOGS)/$$(echo $$run | tr '=,' '-_').log; \
	    start=$$(date +%s.%N); \
	    $(POPPY_BENCH) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q 'BENCH FAIL' $$log; then \
	        printf 'PASS %-28s %6.2f s\n' "$$run" $$seconds; \
	    else \
	        printf 'FAIL %-28s %6.2f s  %s\n' "$$run" $$seconds $$log; \
	        grep -m 5 'BENCH ERROR' $$log; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

bench-clean:
	rm -rf $(BENCH_CACHE) $(BENCH_LOGS) $(BENCH_CELLS)

# mutated copies of the RTL: the design must pass the bench, every copy under caught/ must fail a
# run, every copy under equivalent/ must pass every run, and the proofs of those must hold
MUTANT_DIR ?= build/mut3

bench-mutants:
	@mkdir -p $(MUTANT_DIR)
	@python3 tb/mutants.py rtl $(MUTANT_DIR)/rtl > /dev/null
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory bench BENCH_DIR=$(MUTANT_DIR)/design > $(MUTANT_DIR)/design.log 2>&1; then \
	    echo "PASS design ($$(( $$(date +%s) - start )) s)"; \
	else \
	    echo "FAIL design, see $(MUTANT_DIR)/design.log"; exit 1; \
	fi
	@wrong=0; \
	for dir in $(MUTANT_DIR)/rtl/caught/* $(MUTANT_DIR)/rtl/equivalent/*; do \
	    name=$$(basename $$dir); \
	    log=$(MUTANT_DIR)/$$name.log; \
	    $(MAKE) --no-print-directory bench BENCH_RTL=$$dir BENCH_DIR=$(MUTANT_DIR)/$$name > $$log 2>&1; \
	    failed=$$(grep '^FAIL test=' $$log | awk '{print $$2}' | tr '\n' ' '); \
	    if ! grep -q '^\(PASS\|FAIL\) test=' $$log; then \
	        echo "BROKEN $$name, see $$log"; wrong=1; \
	    elif [ $$(basename $$(dirname $$dir)) = equivalent ]; then \
	        if [ -z "$$failed" ]; then echo "PASSES $$name, equivalent"; \
	        else echo "FAILS $$name by $$failed though its proof says it changes no output"; wrong=1; fi; \
	    elif [ -z "$$failed" ]; then \
	        echo "SURVIVED $$name"; wrong=1; \
	    else \
	        echo "CAUGHT $$name by $$failed"; \
	    fi; \
	done; \
	python3 tb/proofs.py rtl $(MUTANT_DIR)/proofs || wrong=1; \
	exit $$wrong
