# RELEASE 2.1 BENCH
# The 2.1 bench in the simulator on the RTL of each release, each with the revision and record
# rule that the release must give, and on the 2.1 top's netlist. Every run must pass, and the
# steps of all runs together must reach each row of the record table. This file is read before
# the release files, so it names their sources by path and their rules by make target.
.PHONY: bench-metal bench-metal-2.0 bench-metal-1.1 bench-metal-bad bench-metal-releases \
	bench-metal-gate bench-metal-gate-bad

BENCH_METAL := build/bench_metal
BENCH_METAL_SOURCES = $(METAL_SOURCES)
BENCH_METAL_BAD := tests/cases/bench_metal_2.0_rtl.args
BENCH_METAL_BAD_RULE := tests/cases/bench_metal_fill_first.patch

# $(call bench_metal_rtl,rtl folder,out folder): design list of one release's RTL
bench_metal_rtl = rm -rf $(2) && mkdir -p $(2) && \
	{ echo $(abspath $(1))/opu_pkg.sv; ls $(abspath $(1))/*.sv | grep -v '/opu_pkg\.sv$$'; \
	  echo $(abspath $(BENCH_METAL_SOURCES))/sim/fakeram_256x64.v; \
	  echo $(abspath $(BENCH_METAL_SOURCES))/sim/icg_cell.v; } > $(2)/design.f

# $(call bench_metal_run,plusargs,core period in ns,out folder): every run of the 2.1 bench
bench_metal_run = BUILD_DIR=$(abspath $(3)) BENCH_DESIGN=$(abspath $(3))/design.f BENCH_SIM="$(SIM)" \
	BENCH_ARGS="$(1)" BENCH_PERIOD=$(2) $(BENCH_METAL_SOURCES)/tb/run_bench.sh > $(3)/summary.txt 2>&1; \
	status=$$?; cat $(3)/summary.txt; [ $$status -eq 0 ] && grep -q '^12 passed, 0 failed$$' $(3)/summary.txt

# $(call bench_metal_rows,out folder): each row of the record table reached
bench_metal_rows = grep -E '^record rows in all: neither [1-9][0-9]*, framing error only [1-9][0-9]*, parameter error only [1-9][0-9]*, both [1-9][0-9]*$$' \
	$(1)/summary.txt > /dev/null || { echo "FAIL: a row of the record table was not reached"; exit 1; }

# RTL OF EACH RELEASE
# 2.0 and 1.1 keep revision 0 and ERR_FILL ahead of ERR_PARAM. The 1.1 RTL runs at its own
# core period, 1.176 ns.
bench-metal: metal-sources
	@$(call bench_metal_rtl,$(BENCH_METAL_SOURCES)/rtl,$(BENCH_METAL)/rtl_2.1)
	@$(call bench_metal_run,+release=2.1,1.0,$(BENCH_METAL)/rtl_2.1)
	@$(call bench_metal_rows,$(BENCH_METAL)/rtl_2.1)

bench-metal-2.0: metal-sources speed-sources
	@$(call bench_metal_rtl,build/speed/src/rtl,$(BENCH_METAL)/rtl_2.0)
	@$(call bench_metal_run,+release=2.0,1.0,$(BENCH_METAL)/rtl_2.0)
	@$(call bench_metal_rows,$(BENCH_METAL)/rtl_2.0)

bench-metal-1.1: metal-sources eco-sources
	@$(call bench_metal_rtl,build/eco/src/rtl,$(BENCH_METAL)/rtl_1.1)
	@$(call bench_metal_run,+release=1.1,1.176,$(BENCH_METAL)/rtl_1.1)
	@$(call bench_metal_rows,$(BENCH_METAL)/rtl_1.1)

# The 2.1 expectations on the 2.0 RTL must fail in every run, at the head's CONFIG, and in
# the framing run also at the code of the steps that end with both errors. The 2.1 RTL with
# the 2.0 step code and the new revision must fail at that code alone.
bench-metal-bad: metal-sources speed-sources
	@$(call bench_metal_rtl,build/speed/src/rtl,$(BENCH_METAL)/bad)
	@if $(call bench_metal_run,$$(grep -v -E '^(#|$$)' $(BENCH_METAL_BAD)),1.0,$(BENCH_METAL)/bad); then \
		echo "the 2.1 bench passed the 2.0 RTL"; exit 1; fi
	@grep -q '^0 passed, 12 failed$$' $(BENCH_METAL)/bad/summary.txt \
		|| { echo "the 2.1 bench passed a run on the 2.0 RTL"; exit 1; }
	@grep -q 'head CONFIG: node 8 register 0 reads 00000018, expected 00000118' $(BENCH_METAL)/bad/test=framing.log \
		|| { echo "the 2.1 bench did not refuse the 2.0 revision"; exit 1; }
	@grep -q 'code 4, expected 5 (release 2.1)' $(BENCH_METAL)/bad/test=framing.log \
		|| { echo "the 2.1 bench did not refuse the 2.0 record rule"; exit 1; }
	@echo "the 2.1 bench refused the 2.0 RTL"
	@rm -rf $(BENCH_METAL)/bad_rule && mkdir -p $(BENCH_METAL)/bad_rule && cp -r $(BENCH_METAL_SOURCES)/rtl $(BENCH_METAL)/bad_rule/
	@patch -p1 --quiet --no-backup-if-mismatch -d $(BENCH_METAL)/bad_rule < $(BENCH_METAL_BAD_RULE)
	@$(call bench_metal_rtl,$(BENCH_METAL)/bad_rule/rtl,$(BENCH_METAL)/bad_rule/bench)
	@if $(call bench_metal_run,+release=2.1,1.0,$(BENCH_METAL)/bad_rule/bench); then \
		echo "the 2.1 bench passed the 2.1 RTL with the 2.0 record rule"; exit 1; fi
	@grep -q '^11 passed, 1 failed$$' $(BENCH_METAL)/bad_rule/bench/summary.txt \
		&& grep -q 'code 4, expected 5 (release 2.1)' $(BENCH_METAL)/bad_rule/bench/test=framing.log \
		|| { echo "the 2.1 bench did not refuse the 2.0 record rule in the framing run alone"; exit 1; }
	@echo "the 2.1 bench refused the 2.1 RTL with the 2.0 record rule"

bench-metal-releases: bench-metal bench-metal-2.0 bench-metal-1.1 bench-metal-bad

# GATE LEVEL
# The top's netlist with the 2.0 partition's, at 1.0 ns, with the cell models of the scan shift
# check. METAL_GATE_RELEASE=2.0 gives the 2.0 expectations, for the 2.0 top's netlist, and
# METAL_GATE_OUT the folder of the run.
METAL_GATE_NETLIST ?= build/opu_cluster_metal/views/opu_cluster.v
METAL_GATE_PARTITION ?= build/opu_partition_1ghz/views/opu_partition.v
METAL_GATE_RELEASE ?= 2.1
METAL_GATE_OUT ?= $(BENCH_METAL)/gate_$(METAL_GATE_RELEASE)
METAL_GATE_OLD := build/opu_cluster_1ghz/views/opu_cluster.v

# $(call bench_metal_gate,top netlist,out folder): design list of the netlists
bench_metal_gate = rm -rf $(2) && mkdir -p $(2) && \
	python3 $(BENCH_METAL_SOURCES)/tb/gate_models.py --netlist $(1) --netlist $(METAL_GATE_PARTITION) \
		--macro $(BENCH_METAL_SOURCES)/sim/fakeram_256x64.v --package $(BENCH_METAL_SOURCES)/rtl/opu_pkg.sv --out $(2)

bench-metal-gate: metal-sources
	@$(call bench_metal_gate,$(METAL_GATE_NETLIST),$(METAL_GATE_OUT))
	@$(call bench_metal_run,+release=$(METAL_GATE_RELEASE),1.0,$(METAL_GATE_OUT))
	@$(call bench_metal_rows,$(METAL_GATE_OUT))

# The 2.1 expectations on the 2.0 top's netlist must fail in every run.
bench-metal-gate-bad: metal-sources
	@$(call bench_metal_gate,$(METAL_GATE_OLD),$(BENCH_METAL)/gate_bad)
	@if $(call bench_metal_run,$$(grep -v -E '^(#|$$)' $(BENCH_METAL_BAD)),1.0,$(BENCH_METAL)/gate_bad); then \
		echo "the 2.1 bench passed the 2.0 netlist"; exit 1; fi
	@grep -q '^0 passed, 12 failed$$' $(BENCH_METAL)/gate_bad/summary.txt \
		|| { echo "the 2.1 bench passed a run on the 2.0 netlist"; exit 1; }
	@grep -q 'code 4, expected 5 (release 2.1)' $(BENCH_METAL)/gate_bad/test=framing.log \
		|| { echo "the 2.1 bench did not refuse the 2.0 record rule"; exit 1; }
	@echo "the 2.1 bench refused the 2.0 netlist"
