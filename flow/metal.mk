# RELEASE 2.1, METAL-ONLY REVISION OF 2.0
# The step record's new precedence and the head's revision field, made on the final 2.0 top by
# rewiring existing gates and spare cells. Base layers, clock tree, scan chains and pins stay
# those of 2.0, and the partition is the 2.0 partition. The 2.1 sources are the 2.0 sources
# with the patches in metal/, made in the build folder like those of 1.1 and 2.0.
.PHONY: metal metal-sources synth-metal

METAL_SOURCES := build/metal/src
METAL_PATCHES := eco/rtl.patch eco/bench.patch speed/rtl.patch metal/rtl.patch $(wildcard metal/bench.patch)
METAL_CLUSTER := build/opu_cluster_metal
METAL_BASE := build/opu_cluster_1ghz
METAL_PARTITION := build/opu_partition_1ghz
METAL_ORIGINALS := $(wildcard rtl/*.sv tb/* sim/* model/*.py tests/model/*.py)

# PATCHED SOURCES
metal-sources: $(METAL_SOURCES)/.patched

$(METAL_SOURCES)/.patched: $(METAL_PATCHES) $(METAL_ORIGINALS)
	@rm -rf $(METAL_SOURCES).next && mkdir -p $(METAL_SOURCES).next
	cp -r rtl tb sim model tests $(METAL_SOURCES).next/
	@for patch in $(METAL_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(METAL_SOURCES).next < $$patch || exit 1; done
	@mkdir -p $(METAL_SOURCES)
	rsync -rc --delete $(METAL_SOURCES).next/ $(METAL_SOURCES)/
	@rm -rf $(METAL_SOURCES).next
	@touch $@

# SYNTHESIS OF THE 2.1 TOP
# With the 2.0 settings and views. The netlist is the ECO's reference and sign-off's files.synth,
# and it is never placed.
METAL_SYNTH_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(METAL_SOURCES)/rtl CLUSTER_BUILD=$(METAL_CLUSTER) \
	CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc CLUSTER_PARTITION_BUILD=$(METAL_PARTITION)

synth-metal: metal-sources partition-1ghz
	$(METAL_SYNTH_MAKE) synth-cluster

# ECO STAGE
# On the final 2.0 top: the registers whose inputs differ between the 2.0 and 2.1 synthesis,
# each proved against the 2.1 synthesis after the edit, the edits on existing gates and the
# nearest spare gates, and a DEF with the touched nets unrouted.
METAL_START := $(METAL_BASE)/final/opu_cluster.def
METAL_ECO := $(METAL_CLUSTER)/eco
METAL_NETLIST := $(METAL_CLUSTER)/synth/opu_cluster.v
METAL_TOP_LAYER := M4

$(METAL_CLUSTER)/stamps/eco.sha: $(METAL_START) $(METAL_BASE)/views/opu_cluster.v \
		$(METAL_BASE)/synth/opu_cluster.v $(METAL_NETLIST) scripts/metal_eco.py scripts/eco_netlist.py FORCE
	$(call stamp,$(shell z3 --version))

$(METAL_ECO)/patched.def: $(METAL_CLUSTER)/stamps/eco.sha
	@mkdir -p $(@D)
	python3 scripts/metal_eco.py --def $(METAL_START) --netlist $(METAL_BASE)/views/opu_cluster.v \
		--start-synth $(METAL_BASE)/synth/opu_cluster.v --reference $(METAL_NETLIST) \
		--out-def $@.next --out-nets $(@D)/nets.txt --out-changes $(@D)/changes.json > $(@D)/eco.log 2>&1 \
		|| { tail -20 $(@D)/eco.log; exit 1; }
	@mv -f $@.next $@
	@grep -E '^(ECO|PROOF)' $(@D)/eco.log

# ROUTING OF THE TOUCHED NETS
# Only the ECO's nets are routed, every other wire held as fixed metal; the splice compares
# every other net's wiring with the start and fails on any difference.
METAL_ROUTE_FLOW = THREADS=$(THREADS) PARTITION_LEF=$(METAL_PARTITION)/views/opu_partition.lef \
	METAL_ROUTE_DEF=$(METAL_ECO)/patched.def METAL_ROUTE_NETS=$(METAL_ECO)/nets.txt \
	METAL_ROUTE_TOP_LAYER=$(METAL_TOP_LAYER) METAL_ROUTE_OUT=$(METAL_ECO)/route \
	METAL_ROUTE_RESULT=$(METAL_ECO)/route/opu_cluster.def

$(METAL_CLUSTER)/stamps/route.sha: $(METAL_ECO)/patched.def flow/common/platform.tcl flow/cluster/metal_route.tcl \
		scripts/def_splice.py scripts/metal_route_drc.tcl $(METAL_PARTITION)/views/opu_partition.lef FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS) top $(METAL_TOP_LAYER))

$(METAL_ECO)/route/opu_cluster.def: $(METAL_CLUSTER)/stamps/route.sha
	@mkdir -p $(@D)
	$(METAL_ROUTE_FLOW) $(call layout,flow/cluster/metal_route.tcl,$(@D)/route.log)
	python3 scripts/def_splice.py splice --patched $(METAL_ECO)/patched.def --nets $(METAL_ECO)/nets.txt \
		--routed $(@D)/scratch.def --output $@ --top-layer $(METAL_TOP_LAYER) \
		--report $(@D)/report.txt --router-summary $(@D)/route.txt
	$(METAL_ROUTE_FLOW) $(call layout,scripts/metal_route_drc.tcl,$(@D)/drc.log)
	@cat $(@D)/report.txt

# FINAL DATABASE
# A make of the top's own rules in the 2.1 folder keeps this database, made by the rule below.
ifneq ($(CLUSTER_BUILD),$(METAL_CLUSTER))
$(METAL_CLUSTER)/stamps/metal_final.sha: $(METAL_ECO)/route/opu_cluster.def flow/common/platform.tcl \
		flow/cluster/metal_final.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(METAL_CLUSTER)/final/opu_cluster.odb: $(METAL_CLUSTER)/stamps/metal_final.sha
	@mkdir -p $(METAL_CLUSTER)/logs $(METAL_CLUSTER)/reports
	CLUSTER_OUT=$(METAL_CLUSTER) THREADS=$(THREADS) METAL_ROUTED_DEF=$(METAL_ECO)/route/opu_cluster.def \
		PARTITION_LEF=$(METAL_PARTITION)/views/opu_partition.lef \
		$(call layout,flow/cluster/metal_final.tcl,$(METAL_CLUSTER)/logs/metal_final.log)

$(METAL_CLUSTER)/final/opu_cluster.def: $(METAL_CLUSTER)/final/opu_cluster.odb ;
endif

# VIEWS AND GDS
# The top's own rules, in the 2.1 folder, from the final database above. The 2.0 bumps serve.
# The 2.1 partition is the 2.0 partition, whose final DEF and GDS are copied into a folder of
# its own, so that sign-off can compare it with the 2.0 layout.
METAL_PARTITION_COPY := build/opu_partition_metal
METAL_CLUSTER_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(METAL_SOURCES)/rtl CLUSTER_BUILD=$(METAL_CLUSTER) \
	CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc CLUSTER_PARTITION_BUILD=$(METAL_PARTITION) \
	-o $(METAL_CLUSTER)/final/opu_cluster.odb -o $(METAL_CLUSTER)/final/opu_cluster.def

metal: synth-metal
	$(MAKE) --no-print-directory $(METAL_CLUSTER)/final/opu_cluster.odb
	@mkdir -p $(METAL_PARTITION_COPY)/final
	@for file in opu_partition.def opu_partition.gds; do \
		cmp -s $(METAL_PARTITION)/final/$$file $(METAL_PARTITION_COPY)/final/$$file \
		|| cp $(METAL_PARTITION)/final/$$file $(METAL_PARTITION_COPY)/final/$$file; done
	@cmp -s $(METAL_BASE)/bumps.txt $(METAL_CLUSTER)/bumps.txt || cp $(METAL_BASE)/bumps.txt $(METAL_CLUSTER)/bumps.txt
	$(METAL_CLUSTER_MAKE) gds-cluster views-cluster

# OWN CHECKS ON RELEASE 2.1
# Every check of release 2.0, on the 2.1 RTL and layouts. The scan chains, the partition and the
# bumps are those of 2.0, so the chain logs come from the 2.0 stages. Flat IR takes its power
# from the 2.1 sign-off runs, so these checks follow them.
.PHONY: metal-own-checks signoff-metal signoff-metal-partition signoff-metal-cluster
METAL_CHECKS := build/checks_metal
METAL_LEVELS := build/levels_metal
METAL_SCAN_LOGS := $(METAL_PARTITION)/logs/scan_reorder.log $(METAL_PARTITION)/logs/scan_stitch.log

metal-own-checks: metal
	RTL_DIR=$(METAL_SOURCES)/rtl $(MAKE) --no-print-directory lane-latency lane-latency-bad reset-x reset-x-bad \
		CHECKS_BUILD=$(METAL_CHECKS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_BUILD=$(METAL_CHECKS) \
		SCAN_NETLIST=$(METAL_PARTITION)/final/opu_partition.def SCAN_STITCH_LOGS="$(METAL_SCAN_LOGS)"
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-cluster-bad CHECKS_BUILD=$(METAL_CHECKS) \
		SCAN_CLUSTER_NETLISTS="$(METAL_CLUSTER)/views/opu_cluster.v $(METAL_PARTITION)/views/opu_partition.v" \
		SCAN_CLUSTER_PARTITION_LOGS="$(METAL_SCAN_LOGS)" \
		SCAN_CLUSTER_TOP_LOGS="$(METAL_BASE)/logs/post_cts.log $(METAL_BASE)/logs/place.log"
	$(MAKE) --no-print-directory levels levels-bad LEVELS_BUILD=$(METAL_LEVELS) \
		LEVELS_TOP=$(METAL_CLUSTER)/final/opu_cluster.def LEVELS_PARTITION=$(METAL_PARTITION)/final/opu_partition.def \
		LEVELS_PARTITION_NETLIST=$(METAL_PARTITION)/views/opu_partition.v LEVELS_BUMPS=$(METAL_CLUSTER)/bumps.txt \
		LEVELS_TOP_SPEF=$(METAL_CLUSTER)/views/opu_cluster.spef \
		LEVELS_PARTITION_SPEF=$(METAL_PARTITION)/views/opu_partition.spef \
		LEVELS_FUNC_SDC=constraints/opu_cluster_1ghz.sdc LEVELS_SHIFT_SDC=constraints/opu_cluster_1ghz_shift.sdc \
		LEVELS_IR_RUNS="--partition-run opu_partition-1ghz-metal --top-run opu_cluster-1ghz-metal --sram-floor-mw 2.35"
	$(MAKE) --no-print-directory handoff-2.1
	$(MAKE) --no-print-directory lef-pins-bad LEF_PINS_LEF=$(METAL_CLUSTER)/views/opu_cluster.lef \
		HANDOFF_CHECKS=build/handoff_checks_metal
	$(MAKE) --no-print-directory metal-bad metal-partition-same metal-paths metal-drc-windows

# SIGN-OFF OF RELEASE 2.1
SIGNOFF_FLAGS_2.1 ?= $(SIGNOFF_FLAGS)

signoff-metal-partition: partition-1ghz metal-sources
	signoff run signoff/opu_partition_1ghz_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.1) \
		--out $(SIGNOFF_OUT)/opu_partition-1ghz-metal

signoff-metal-cluster: metal signoff-metal-partition signoff-1ghz-partition
	signoff run signoff/opu_cluster_1ghz_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.1) \
		--out $(SIGNOFF_OUT)/opu_cluster-1ghz-metal

signoff-metal: signoff-metal-partition signoff-metal-cluster
	$(MAKE) --no-print-directory metal-own-checks

# PATHS BEFORE AND AFTER
# The edited paths and sts_ready into the status queue on the final 2.0 and 2.1 tops, at SS
# for setup and FF for hold, each corner in a session of its own.
.PHONY: metal-paths
METAL_REPORT_THROUGH = $(shell python3 -c "import json; print(' '.join(sorted({e['instance'] + '/Y' for e in json.load(open('$(METAL_ECO)/changes.json'))['edits'] if e['pin'] == 'Y' or e['instance'].startswith('_')})))")
METAL_REPORT_REGISTERS := u_status_unit.last_record[24]$$_DFF_P_ u_status_unit.entry_data[0][24]$$_DFFE_PP_ \
	u_ring_head.ring_out_data[8]$$_DFF_P_

metal-paths: metal
	@for release in 2.0:$(METAL_BASE) 2.1:$(METAL_CLUSTER); do for corner in SS FF; do \
		name=$${release%%:*}; build=$${release#*:}; \
		REPORT_CORNER=$$corner REPORT_DB=$$build/final/opu_cluster.odb REPORT_SPEF=$$build/views/opu_cluster.spef \
		REPORT_FILE=$(METAL_CLUSTER)/reports/paths_$${name}_$$corner.txt CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc \
		PARTITION_LIB_SS=$(METAL_PARTITION)/views/opu_partition_SS.lib PARTITION_LIB_FF=$(METAL_PARTITION)/views/opu_partition_FF.lib \
		REPORT_THROUGH="$(METAL_REPORT_THROUGH)" REPORT_REGISTERS='$(METAL_REPORT_REGISTERS)' \
		$(PNR) flow/cluster/metal_paths.tcl > $(METAL_CLUSTER)/logs/paths_$${name}_$$corner.log 2>&1 \
		|| { tail -20 $(METAL_CLUSTER)/logs/paths_$${name}_$$corner.log; exit 1; }; \
		echo "$$name $$corner"; cat $(METAL_CLUSTER)/reports/paths_$${name}_$$corner.txt; done; done

# BAD CASES OF THE ECO STAGE
# The proof must refuse an ECO without its revision edit, and the splice check a routed DEF in
# which one held net, a clock net with a non-default rule, has moved by a track.
.PHONY: metal-bad
METAL_BAD := $(METAL_CLUSTER)/eco/bad
METAL_HELD_NET := _07391_

metal-bad: metal
	@mkdir -p $(METAL_BAD)
	@if python3 scripts/metal_eco.py --def $(METAL_START) --netlist $(METAL_BASE)/views/opu_cluster.v \
		--start-synth $(METAL_BASE)/synth/opu_cluster.v --reference $(METAL_NETLIST) --drop-edit revision \
		--out-def $(METAL_BAD)/patched.def --out-nets $(METAL_BAD)/nets.txt --out-changes $(METAL_BAD)/changes.json \
		> $(METAL_BAD)/eco.log 2>&1; then echo "the ECO proof passed an ECO without its revision edit"; exit 1; fi
	@grep -E '^(PROOF .*differ|ECO FAIL)' $(METAL_BAD)/eco.log
	python3 tests/cases/metal_held_damage.py $(METAL_ECO)/route/opu_cluster.def $(METAL_BAD)/moved.def --net $(METAL_HELD_NET)
	@if python3 scripts/def_splice.py check --patched $(METAL_ECO)/patched.def --nets $(METAL_ECO)/nets.txt \
		--output $(METAL_BAD)/moved.def --top-layer $(METAL_TOP_LAYER) --report $(METAL_BAD)/held.txt \
		> $(METAL_BAD)/held.log 2>&1; then echo "the held-wire check passed a moved held net"; exit 1; fi
	@tail -2 $(METAL_BAD)/held.log
	@rm -f $(METAL_BAD)/moved.def

# DRC WINDOWS OF THE EDITS
# Sign-off's DRC runs on a sample of the die's 1,980 windows (44 columns by 45 rows). This lists
# the windows that hold an edit and which of them the 2.1 sign-off run drew, and those of any
# further runs named in METAL_DRC_RUNS (other seeds, evidence beside sign-off). It must fail on
# a folder with no drawn window.
.PHONY: metal-drc-windows
METAL_DRC_RUNS ?=
METAL_DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_edit_windows.py --def $(METAL_CLUSTER)/final/opu_cluster.def \
	--nets $(METAL_ECO)/nets.txt --changes $(METAL_ECO)/changes.json --grid 44 45

metal-drc-windows:
	@mkdir -p $(METAL_CLUSTER)/reports $(METAL_BAD)/no_drc
	$(METAL_DRC_WINDOWS) $(SIGNOFF_OUT)/opu_cluster-1ghz-metal $(METAL_DRC_RUNS) > $(METAL_CLUSTER)/reports/drc_windows.txt
	@cat $(METAL_CLUSTER)/reports/drc_windows.txt
	@if $(METAL_DRC_WINDOWS) $(METAL_BAD)/no_drc > $(METAL_BAD)/drc_windows.log 2>&1; then \
		echo "the window list passed a run without drawn windows"; exit 1; fi
	@tail -1 $(METAL_BAD)/drc_windows.log

# CLOCK TREE AND FLAT TIMING AGAINST 2.0
# The metal change must leave every clock figure of 2.0 as it was and each flat timing figure
# within 1 ps. Both releases' own checks must have run. The comparison must fail on a copy of
# the 2.1 figures with the skew at SS raised by 0.1 ps.
.PHONY: metal-compare
METAL_COMPARE = python3 scripts/compare_levels.py --before build/levels_1ghz --tolerance-ps 1

metal-compare:
	$(METAL_COMPARE) --after $(METAL_LEVELS) --out $(METAL_LEVELS)/compare.txt
	python3 tests/cases/levels_skew_shift.py $(METAL_LEVELS) $(METAL_BAD)/levels
	@if $(METAL_COMPARE) --after $(METAL_BAD)/levels --out $(METAL_BAD)/compare.txt > /dev/null; then \
		echo "the comparison passed a changed skew"; exit 1; fi
	@grep FAIL $(METAL_BAD)/compare.txt

# THE 2.1 PARTITION IS THE 2.0 PARTITION
# Sign-off's frozen check refuses a start that is the final layout itself, so it cannot judge
# the unchanged partition (see signoff/pending). In its place the 2.1 partition's final DEF and
# GDS must equal 2.0's byte for byte, and a copy with one coordinate changed must be refused.
.PHONY: metal-partition-same
METAL_PARTITION_FILES := opu_partition.def opu_partition.gds

metal-partition-same: metal
	@for file in $(METAL_PARTITION_FILES); do \
		if ! cmp $(METAL_PARTITION)/final/$$file $(METAL_PARTITION_COPY)/final/$$file; then \
			echo "FAIL the 2.1 partition's $$file differs from 2.0's"; exit 1; fi; \
		echo "PASS $(METAL_PARTITION_COPY)/final/$$file equals $(METAL_PARTITION)/final/$$file"; done
	@mkdir -p $(METAL_BAD)
	@sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(METAL_PARTITION_COPY)/final/opu_partition.def > $(METAL_BAD)/opu_partition.def
	@if cmp -s $(METAL_PARTITION)/final/opu_partition.def $(METAL_BAD)/opu_partition.def; then \
		echo "the comparison passed a partition with a moved cell"; exit 1; fi
	@echo "refused: $(METAL_BAD)/opu_partition.def, one cell moved"; rm -f $(METAL_BAD)/opu_partition.def

# COMMITTED PICTURE OF RELEASE 2.1
# runs/images/metal_eco_2.1.png is made by this target from the build: the 2.1 top with the
# cells that the metal change rewired marked.
.PHONY: release-pictures-2.1
METAL_PICTURE_PATTERN := ^(_27157_|_28488_|spare_g10_nor1|spare_g10_nand1)$$

release-pictures-2.1: metal
	python3 scripts/eco_picture.py --def $(METAL_CLUSTER)/final/opu_cluster.def $(SPARE_PICTURE_LEFS:%=--lef %) \
		--lef $(METAL_PARTITION)/views/opu_partition.lef --pattern '$(METAL_PICTURE_PATTERN)' --scale 2 \
		--out runs/images/metal_eco_2.1.png
