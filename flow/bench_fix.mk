# RELEASE 2.2 BENCH
# The 2.2 bench in the simulator on the RTL of 2.2 and 1.2, each run with the release's rules,
# and on the RTL of 2.1 and 1.1, which must fail exactly the tests that 2.2 adds to the 2.1
# bench and pass every other. Every test of the mended RTL must pass, and the steps of each run
# set together must reach each row of the record table. A new test that the mended releases
# run after another test, in that test's run, also runs alone, named in RUNS, so that the older
# RTL meets it under its own rules. This file is read before the release files, so it names
# their sources by path and their rules by make target.
.PHONY: bench-fix bench-fix-1.2 bench-fix-bad bench-fix-1.1-bad bench-fix-releases \
	bench-fix-before bench-fix-1.2-before

BENCH_FIX := build/bench_fix
BENCH_FIX_SOURCES := build/fix/src
BENCH_FIX_RUNS := $(BENCH_FIX_SOURCES)/tb/run_bench.sh
BENCH_FIX_TB := $(BENCH_FIX_SOURCES)/tb/opu_cluster_tb.sv
BENCH_FIX_OLD_TB := build/metal/src/tb/opu_cluster_tb.sv

# $(call bench_fix_cases,bench): the tests that a bench knows, by the labels of its test case
bench_fix_cases = $(shell sed -n 's/^ *"\([a-z0-9_]*\)": .*/\1/p' $(1))

# $(call bench_fix_listed,run script): the tests of the runs that a run script lists, in order
bench_fix_listed = $(shell sed -n '/^runs=(/,/^)/s/^ *"+test=\([A-Za-z0-9_]*\).*/\1/p' $(1))

# The tests that the 2.2 bench adds to the 2.1 bench, which the older RTL must fail, and every
# test that a run set gives: the listed runs, then each new test that no run lists.
BENCH_FIX_NEW = $(filter-out $(call bench_fix_cases,$(BENCH_FIX_OLD_TB)),$(call bench_fix_cases,$(BENCH_FIX_TB)))
BENCH_FIX_TESTS = $(call bench_fix_listed,$(BENCH_FIX_RUNS)) \
	$(filter-out $(call bench_fix_listed,$(BENCH_FIX_RUNS)),$(BENCH_FIX_NEW))

# $(call bench_fix_rtl,rtl folder,out folder): design list of one release's RTL
bench_fix_rtl = rm -rf $(2) && mkdir -p $(2) && \
	{ echo $(abspath $(1))/opu_pkg.sv; ls $(abspath $(1))/*.sv | grep -v '/opu_pkg\.sv$$'; \
	  echo $(abspath $(BENCH_FIX_SOURCES))/sim/fakeram_256x64.v; \
	  echo $(abspath $(BENCH_FIX_SOURCES))/sim/icg_cell.v; } > $(2)/design.f

# $(call bench_fix_run,release,core period in ns,out folder): every run of the 2.2 bench, whose
# status is that of the run script. The test list reads the 2.1 bench, so every target that runs
# the bench makes the 2.1 sources first, and a missing 2.1 bench fails the run.
bench_fix_run = { [ -f $(BENCH_FIX_OLD_TB) ] || { echo "FAIL: $(BENCH_FIX_OLD_TB) is missing, so the bench's test list is unknown"; exit 1; }; } && \
	BUILD_DIR=$(abspath $(3)) BENCH_DESIGN=$(abspath $(3))/design.f BENCH_SIM="$(SIM)" \
	RUNS="$(strip $(BENCH_FIX_TESTS))" BENCH_ARGS="+release=$(1)" BENCH_PERIOD=$(2) $(BENCH_FIX_RUNS) \
	> $(3)/summary.txt 2>&1; \
	status=$$?; cat $(3)/summary.txt; [ $$status -eq 0 ]

# $(call bench_fix_all,out folder): every test of the bench passed
bench_fix_all = grep -q '^$(words $(BENCH_FIX_TESTS)) passed, 0 failed$$' $(1)/summary.txt \
	|| { echo "FAIL: not every one of the $(words $(BENCH_FIX_TESTS)) tests passed"; exit 1; }

# $(call bench_fix_rows,out folder): each row of the record table reached
bench_fix_rows = grep -E '^record rows in all: neither [1-9][0-9]*, framing error only [1-9][0-9]*, parameter error only [1-9][0-9]*, both [1-9][0-9]*$$' \
	$(1)/summary.txt > /dev/null || { echo "FAIL: a row of the record table was not reached"; exit 1; }

# $(call bench_fix_failed,out folder): the failed tests by name, sorted, on one line
bench_fix_failed = awk '$$1 == "FAIL" { sub(/^test=/, "", $$2); sub(/,.*/, "", $$2); print $$2 }' $(1)/summary.txt \
	| sort | tr '\n' ' ' | sed 's/ $$//'

# $(call bench_fix_only_new,older release,out folder): the run failed the new tests and no other
bench_fix_only_new = \
	[ -n "$(BENCH_FIX_NEW)" ] || { echo "FAIL: the 2.2 bench adds no test to the 2.1 bench"; exit 1; }; \
	failed="$$($(call bench_fix_failed,$(2)))"; expected="$$(echo $(BENCH_FIX_NEW) | tr ' ' '\n' | sort | tr '\n' ' ' | sed 's/ $$//')"; \
	if [ "$$failed" != "$$expected" ]; then \
		echo "FAIL: on the $(1) RTL the 2.2 bench failed '$$failed', expected exactly the new tests '$$expected'"; exit 1; fi; \
	grep -q "^$$(( $(words $(BENCH_FIX_TESTS)) - $(words $(BENCH_FIX_NEW)) )) passed, $(words $(BENCH_FIX_NEW)) failed$$" \
		$(2)/summary.txt || { echo "FAIL: the $(1) RTL did not pass every test that 2.1 has"; exit 1; }; \
	echo "the 2.2 bench refused the $(1) RTL in exactly the new tests: $$failed"

# RTL OF THE MENDED RELEASES
# 1.2 runs at its own core period, 1.176 ns.
bench-fix: fix-sources metal-sources
	@$(call bench_fix_rtl,$(BENCH_FIX_SOURCES)/rtl,$(BENCH_FIX)/rtl_2.2)
	@$(call bench_fix_run,2.2,1.0,$(BENCH_FIX)/rtl_2.2)
	@$(call bench_fix_all,$(BENCH_FIX)/rtl_2.2)
	@$(call bench_fix_rows,$(BENCH_FIX)/rtl_2.2)

bench-fix-1.2: fix-sources fix-1.1-sources metal-sources
	@$(call bench_fix_rtl,build/fix_1.1/src/rtl,$(BENCH_FIX)/rtl_1.2)
	@$(call bench_fix_run,1.2,1.176,$(BENCH_FIX)/rtl_1.2)
	@$(call bench_fix_all,$(BENCH_FIX)/rtl_1.2)
	@$(call bench_fix_rows,$(BENCH_FIX)/rtl_1.2)

# RTL BEFORE THE MENDS
bench-fix-bad: fix-sources metal-sources
	@$(call bench_fix_rtl,build/metal/src/rtl,$(BENCH_FIX)/rtl_2.1)
	@if $(call bench_fix_run,2.1,1.0,$(BENCH_FIX)/rtl_2.1); then \
		echo "the 2.2 bench passed the 2.1 RTL"; exit 1; fi
	@$(call bench_fix_only_new,2.1,$(BENCH_FIX)/rtl_2.1)

bench-fix-1.1-bad: fix-sources metal-sources eco-sources
	@$(call bench_fix_rtl,build/eco/src/rtl,$(BENCH_FIX)/rtl_1.1)
	@if $(call bench_fix_run,1.1,1.176,$(BENCH_FIX)/rtl_1.1); then \
		echo "the 2.2 bench passed the 1.1 RTL"; exit 1; fi
	@$(call bench_fix_only_new,1.1,$(BENCH_FIX)/rtl_1.1)

bench-fix-releases: bench-fix bench-fix-1.2 bench-fix-bad bench-fix-1.1-bad

# RTL BEFORE THE RECORD AND DRAIN MENDS
# The sources of 2.2 and 1.2 without the patches in BENCH_FIX_LEFT_OUT, by default the mends of
# RECORD behind a hand-over and of the drain, each in a folder of its own and made anew on every
# run. The 2.2 bench must fail exactly the tests of those mends there, alone and in the runs
# that carry them, and pass every other.
BENCH_FIX_MEND_FAILS := record_handover_reset short_row_order ring_reset row_order
BENCH_FIX_LEFT_OUT = $(FIX_MEND_PATCH)
BENCH_FIX_BEFORE_SOURCES := build/fix_before/src
BENCH_FIX_1.2_BEFORE_SOURCES := build/fix_1.1_before/src

# $(call bench_fix_only_mend,release,out folder): the run failed the tests of the mends and no other
bench_fix_only_mend = \
	failed="$$($(call bench_fix_failed,$(2)))"; \
	expected="$$(echo $(BENCH_FIX_MEND_FAILS) | tr ' ' '\n' | sort | tr '\n' ' ' | sed 's/ $$//')"; \
	if [ "$$failed" != "$$expected" ]; then \
		echo "FAIL: on the $(1) RTL before the mends the 2.2 bench failed '$$failed', expected exactly '$$expected'"; exit 1; fi; \
	grep -q "^$$(( $(words $(BENCH_FIX_TESTS)) - $(words $(BENCH_FIX_MEND_FAILS)) )) passed, $(words $(BENCH_FIX_MEND_FAILS)) failed$$" \
		$(2)/summary.txt || { echo "FAIL: the $(1) RTL before the mends did not pass every other test"; exit 1; }; \
	echo "the 2.2 bench refused the $(1) RTL before the mends in exactly their tests: $$failed"

bench-fix-before: fix-sources metal-sources
	$(call patched_sources,$(BENCH_FIX_BEFORE_SOURCES),$(filter-out $(BENCH_FIX_LEFT_OUT),$(FIX_PATCHES)))
	@$(call bench_fix_rtl,$(BENCH_FIX_BEFORE_SOURCES)/rtl,$(BENCH_FIX)/rtl_2.2_before)
	@if $(call bench_fix_run,2.2,1.0,$(BENCH_FIX)/rtl_2.2_before); then \
		echo "the 2.2 bench passed the 2.2 RTL before the mends"; exit 1; fi
	@$(call bench_fix_only_mend,2.2,$(BENCH_FIX)/rtl_2.2_before)

bench-fix-1.2-before: fix-sources metal-sources
	$(call patched_sources,$(BENCH_FIX_1.2_BEFORE_SOURCES),$(filter-out $(BENCH_FIX_LEFT_OUT),$(FIX_1.1_PATCHES)))
	@$(call bench_fix_rtl,$(BENCH_FIX_1.2_BEFORE_SOURCES)/rtl,$(BENCH_FIX)/rtl_1.2_before)
	@if $(call bench_fix_run,1.2,1.176,$(BENCH_FIX)/rtl_1.2_before); then \
		echo "the 2.2 bench passed the 1.2 RTL before the mends"; exit 1; fi
	@$(call bench_fix_only_mend,1.2,$(BENCH_FIX)/rtl_1.2_before)
