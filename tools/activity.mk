ACTIVITY_DIR ?= build/activity
ACTIVITY_PERIOD_NS ?= 1.0
ACTIVITY_LOGS := $(ACTIVITY_DIR)/logs
ACTIVITY_SOURCES := tb/activity/iarb_activity_pkg.sv tb/activity/iarb_activity_register.sv \
	tb/activity/iarb_regfile_activity.sv tb/activity/iarb_block_activity.sv \
	tb/activity/iarb_activity_report.sv tb/activity/iarb_activity_bind.sv

# one thread, since many monitor instances add into the same rows of the report
ACTIVITY_THREADS ?= 1

POPPY_ACTIVITY = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
	--threads $(ACTIVITY_THREADS) --build-threads $(BENCH_THREADS) --cache $(ACTIVITY_DIR)/poppy-cache \
	$(BENCH_SOURCES) $(BENCH_CELLS) $(ACTIVITY_SOURCES)

ACTIVITY_INPUTS = $(BENCH_CELLS) $(BENCH_SOURCES) $(ACTIVITY_SOURCES)

.PHONY: activity activity_bad activity_mutants

# every bench run with the monitors bound; a run passes on exit 0, BENCH PASS and ACTIVITY PASS,
# and the workload run's table goes to report.txt
activity: $(ACTIVITY_INPUTS)
	@command -v poppy > /dev/null || { echo "poppy is not on the PATH"; exit 1; }
	@mkdir -p $(ACTIVITY_LOGS)
	@rm -f $(ACTIVITY_DIR)/report.txt
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$(ACTIVITY_LOGS)/$$(echo $$run | tr '=,' '-_').log; \
	    start=$$(date +%s.%N); \
	    $(POPPY_ACTIVITY) $$args +period_ns=$(ACTIVITY_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	        && ! grep -q 'BENCH FAIL' $$log && grep -q '^ACTIVITY PASS' $$log; then \
	        printf 'PASS %-28s %6.2f s\n' "$$run" $$seconds; \
	    else \
	        printf 'FAIL %-28s %6.2f s  %s\n' "$$run" $$seconds $$log; \
	        grep -m 5 -e 'BENCH ERROR' -e 'activity: ' -e '^ACTIVITY FAIL' $$log; \
	        failed=1; \
	    fi; \
	done; \
	workload=$(ACTIVITY_LOGS)/test-workload.log; \
	if [ -f $$workload ]; then \
	    sed -n '/^ACTIVITY REPORT/,/^ACTIVITY \(PASS\|FAIL\)/p' $$workload > $(ACTIVITY_DIR)/report.txt; \
	fi; \
	if [ ! -s $(ACTIVITY_DIR)/report.txt ]; then \
	    echo "no activity report from the workload run"; exit 1; \
	fi; \
	cat $(ACTIVITY_DIR)/report.txt; \
	echo "report in $(ACTIVITY_DIR)/report.txt"; \
	exit $$failed

# the workload run with one gate held must fail on the monitor's fault for that file and no other;
# arguments: case, define, file, fault, enable
define activity_fails
	@log=$(ACTIVITY_DIR)/bad_$(1).log; \
	if $(POPPY_ACTIVITY) +define+$(2) +test=workload +period_ns=$(ACTIVITY_PERIOD_NS) > $$log 2>&1; then \
	    echo "the workload run passed with $(2)"; exit 1; \
	fi; \
	if ! grep -q '$(3): $(4) in cycle [0-9]* $(5)' $$log; then \
	    echo "the $(1) case failed for another reason, see $$log"; grep -m 5 -e 'ERROR' -e 'activity: ' $$log; exit 1; \
	fi; \
	if grep 'activity: ' $$log | grep -v '$(3):' | grep -q .; then \
	    echo "the $(1) case faulted another file, see $$log"; exit 1; \
	fi; \
	grep -o '$(3): $(4) in cycle [0-9]* $(5)' $$log | head -3 | sed 's/^/$(1): /'; \
	grep '^ACTIVITY FAIL' $$log | sed 's/^/$(1): /'; \
	echo "the monitor fails the $(1) case as it must"
endef

activity_bad: $(ACTIVITY_INPUTS)
	@command -v poppy > /dev/null || { echo "poppy is not on the PATH"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR)
	$(call activity_fails,read_held_off,ACTIVITY_HOLD_READ_GATE,u_pool\.g_ram\[3\]\.u_ram,no read clock pulse,\(with ren set\|in reset\))
	$(call activity_fails,write_held_on,ACTIVITY_HOLD_WRITE_GATE,u_q1\.u_ram0,write clock pulse,with wen low)

# the gate enable mutants that sign-off's draw left alive must each fail the workload run on a
# monitor fault: one drops the reset from a pool file's read gate, one holds a queue file's read gate open
ACTIVITY_MUTANTS = $(ACTIVITY_DIR)/mutants

activity_mutants: $(ACTIVITY_INPUTS) tb/activity/mutants.py
	@command -v poppy > /dev/null || { echo "poppy is not on the PATH"; exit 1; }
	@mkdir -p $(ACTIVITY_MUTANTS)
	@python3 tb/activity/mutants.py $(BENCH_RTL) $(ACTIVITY_MUTANTS) > /dev/null
	@for mutant in reset_dropped_128x64:'no read clock pulse in cycle [0-9]* in reset' \
	        read_open_64x64:'read clock pulse in cycle [0-9]* with ren low'; do \
	    name=$${mutant%%:*}; fault=$${mutant#*:}; log=$(ACTIVITY_MUTANTS)/$$name.log; \
	    if $(MAKE) --no-print-directory activity BENCH_RTL=$(ACTIVITY_MUTANTS)/$$name ACTIVITY_DIR=$(ACTIVITY_MUTANTS)/$$name.run \
	        BENCH_RUNS=test=workload > $$log 2>&1; then \
	        echo "SURVIVED $$name"; exit 1; fi; \
	    grep -q "$$fault" $$log || { echo "$$name failed for another reason, see $$log"; exit 1; }; \
	    echo "CAUGHT $$name: $$(grep -m 1 -o "activity: .*$$fault" $$log)"; \
	done
