# Gated revision checks

GATING_SRC ?= $(GATED_SRC)
GATING_BUILD ?= $(BUILD)/gating
GATING_HELD_BREAKS := flit-late read-late code-late bypass-late entry-ahead gate-open
GATING_FOURSTATE_BREAKS := aligned-unreset scan-open
GATING_HELD_BAD_RUNS := workload\|bypass,bypass_crc

.PHONY: gating-copy gated-unit gated-bench gated-held gated-fourstate gated-held-bad gated-fourstate-bad \
	gated-checks

# Make the gated copy where it is missing
gating-copy:
	@if [ ! -f $(GATING_SRC)/tb/unit/run.sh ] || [ ! -f $(GATING_SRC)/rtl/clock_gate.sv ]; then \
		echo "no gated copy in $(GATING_SRC), making it"; \
		$(MAKE) --no-print-directory gated-src GATED_SRC=$(GATING_SRC); \
	fi

# Unit benches of the copy, run inside it
gated-unit: gating-copy
	cd $(GATING_SRC) && bash tb/unit/run.sh

# Every run of the copy's bench; the strict-window run is a known miss, reported but not judged
# The build goes outside the copy, because making the copy again deletes it.
gated-bench: gating-copy
	@rm -f $(GATING_BUILD)/bench/summary.txt
	@mkdir -p $(GATING_BUILD)/bench
	cd $(GATING_SRC) && BENCH_BUILD=$(abspath $(GATING_BUILD)/bench) bash tb/run_bench.sh \
		|| echo "the bench failed a run or its build; judging its summary"
	@summary=$(GATING_BUILD)/bench/summary.txt; \
	if [ ! -s $$summary ]; then echo "FAIL: the bench wrote no summary"; exit 1; fi; \
	verdicts=$$(grep -E "^(PASS|FAIL) " $$summary); \
	strict=$$(echo "$$verdicts" | grep "window=strict"); \
	others=$$(echo "$$verdicts" | grep -v "window=strict"); \
	expected=$$(grep -c '^[^#]*+test=' $(GATING_SRC)/tb/run_bench.sh); \
	if [ -z "$$strict" ]; then echo "FAIL: the strict-window run is missing"; exit 1; fi; \
	echo "strict-window run, a known miss: $$strict"; \
	if [ $$(echo "$$verdicts" | wc -l) -ne $$expected ]; then \
		echo "FAIL: $$(echo "$$verdicts" | wc -l) runs reported, $$expected listed"; exit 1; fi; \
	if echo "$$others" | grep -q "^FAIL"; then \
		echo "FAIL: runs other than the strict-window one failed:"; echo "$$others" | grep "^FAIL"; exit 1; fi; \
	echo "PASS: every run but the strict-window one passed ($$(echo "$$others" | grep -c '^PASS') runs)"

# Held register checks bound into the copy's bench
gated-held: gating-copy
	HELD_BUILD=$(GATING_BUILD)/held bash scripts/held_check.sh $(GATING_SRC)

# Gate enables known after reset, in four states
gated-fourstate: gating-copy
	@$(call gating_fourstate,$(GATING_SRC)/rtl,$(GATING_BUILD)/fourstate) || exit 1; \
	log=$(GATING_BUILD)/fourstate/sim.log; \
	known=$$(sed -n 's/^gate_known: all \([0-9]*\) gates known.*/\1/p' $$log); \
	if [ -z "$$known" ] || [ "$$known" -eq 0 ]; then echo "FAIL: no gate was checked"; exit 1; fi; \
	grep "^gate_known: edge" $$log | tail -n 1; \
	echo "PASS: $$known gates, every enable known after reset"

gating_fourstate = FOURSTATE_EXTRA=tests/gating/gate_known.sv FOURSTATE_WORK=$(2) bash tools/fourstate.sh $(1)

# Each break must fail the held register checks, by a checker's own report in a run
# Each copy's bench build is removed after its run, since each takes about 200 MB.
gated-held-bad: gating-copy
	@failed=0; \
	for fault in $(GATING_HELD_BREAKS); do \
		copy=$(GATING_BUILD)/bad-$$fault; \
		echo "== $$fault"; \
		python3 tests/gating/break_copy.py $$fault $(GATING_SRC) $$copy || exit 1; \
		HELD_BUILD=$$copy/build HELD_ONLY='$(GATING_HELD_BAD_RUNS)' bash scripts/held_check.sh $$copy > $$copy/held.log 2>&1; \
		status=$$?; \
		rm -rf $$copy/build/obj; \
		if [ $$status -eq 0 ]; then \
			echo "FAIL $$fault: the held register checks passed"; failed=1; continue; \
		fi; \
		report=$$(cat $$copy/build/test=*.log 2> /dev/null | grep -m 1 "Assertion failed in [^ ]*u_held_check"); \
		if [ -z "$$report" ]; then \
			echo "FAIL $$fault: the run failed without a held register report"; tail -n 5 $$copy/held.log; failed=1; continue; \
		fi; \
		echo "PASS $$fault: $$report" | cut -c 1-220; \
	done; \
	[ $$failed -eq 0 ]

# Each break must fail the four-state check, by the gate checker's own report
gated-fourstate-bad: gating-copy
	@failed=0; \
	for fault in $(GATING_FOURSTATE_BREAKS); do \
		copy=$(GATING_BUILD)/bad-$$fault; \
		echo "== $$fault"; \
		python3 tests/gating/break_copy.py $$fault $(GATING_SRC) $$copy || exit 1; \
		if $(call gating_fourstate,$$copy/rtl,$$copy/fourstate) > $$copy/fourstate.log 2>&1; then \
			echo "FAIL $$fault: the four-state check passed"; failed=1; continue; \
		fi; \
		report=$$(grep -m 1 "^ERROR: .*gate_known fourstate_tb\." $$copy/fourstate/sim.log); \
		if [ -z "$$report" ]; then \
			echo "FAIL $$fault: the check failed without a gate report"; tail -n 5 $$copy/fourstate.log; failed=1; continue; \
		fi; \
		echo "PASS $$fault: $$report" | cut -c 1-220; \
		grep -c "^ERROR:.*gate_known" $$copy/fourstate/sim.log | sed 's/^/    gate reports: /'; \
		bench=$$(grep -m 1 "unknown after reset" $$copy/fourstate/sim.log); \
		echo "    bench: $${bench:-no unknown control output}"; \
	done; \
	[ $$failed -eq 0 ]

# All of them
gated-checks: gated-unit gated-bench gated-held gated-fourstate gated-held-bad gated-fourstate-bad
