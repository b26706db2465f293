# RELEASES 1.2 AND 2.2
# The function mends of both products, each laid out anew from synthesis. Release 2.2 is the 2.1
# sources with the RTL and bench patches in fix/, built by the 2.0 stages, hooks and constraints
# at 1.0 GHz. Release 1.2 is the 1.1 sources with fix/rtl_1.1.patch, built by the 1.0 stages and
# constraints at 850 MHz. Both are tested by the 2.2 bench, which takes the release as a plusarg.
# This file is read before the partition's variables are set, so it names the designs itself.
.PHONY: fix fix-1.1 fix-sources fix-1.1-sources fix-designs fix-designs-same \
	partition-2.2 cluster-2.2 partition-1.2 cluster-1.2 picture-spares-2.2 \
	fix-own-checks fix-1.1-own-checks fix-spares-bad handoff-2.2 handoff-1.2 \
	signoff-2.2 signoff-2.2-partition signoff-2.2-cluster signoff-1.2 signoff-1.2-partition signoff-1.2-cluster

fix: partition-2.2 cluster-2.2

fix-1.1: partition-1.2 cluster-1.2

# PATCHED SOURCES
# Made like those of the earlier grades, but remade whenever the content stamp of the patches
# and originals changes, so that a patch named on the command line in place of the one in fix/
# takes effect even where its file is older than the tree.
# fix/rtl_record_drain.patch holds the later mends of RECORD behind an earlier hand-over and of
# the owed-beat count after a drain, and applies to both products.
FIX_RTL_PATCH ?= fix/rtl.patch
FIX_BENCH_PATCH ?= fix/bench.patch
FIX_1.1_RTL_PATCH ?= fix/rtl_1.1.patch
FIX_MEND_PATCH ?= fix/rtl_record_drain.patch

FIX_SOURCES := build/fix/src
FIX_PATCHES := eco/rtl.patch eco/bench.patch speed/rtl.patch metal/rtl.patch metal/bench.patch \
	$(FIX_RTL_PATCH) $(FIX_MEND_PATCH) $(FIX_BENCH_PATCH)
FIX_1.1_SOURCES := build/fix_1.1/src
FIX_1.1_PATCHES := eco/rtl.patch eco/bench.patch $(FIX_1.1_RTL_PATCH) $(FIX_MEND_PATCH)
FIX_ORIGINALS := $(wildcard rtl/*.sv tb/* sim/* model/*.py tests/model/*.py)

# $(call patched_sources,folder,patches): a fresh copy with the patches applied, synced by
# content, so an unchanged file keeps its date
define patched_sources
	@rm -rf $(1).next && mkdir -p $(1).next
	cp -r rtl tb sim model tests $(1).next/
	@for patch in $(2); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(1).next < $$patch || exit 1; done
	@mkdir -p $(1)
	rsync -rc --delete $(1).next/ $(1)/
	@rm -rf $(1).next
	@touch $(1)/.patched
endef

fix-sources: $(FIX_SOURCES)/.patched

fix-1.1-sources: $(FIX_1.1_SOURCES)/.patched

$(FIX_SOURCES).sha: $(FIX_PATCHES) $(FIX_ORIGINALS) FORCE
	$(call stamp,patch $(shell patch --version | head -1))

$(FIX_SOURCES)/.patched: $(FIX_SOURCES).sha
	$(call patched_sources,$(FIX_SOURCES),$(FIX_PATCHES))

$(FIX_1.1_SOURCES).sha: $(FIX_1.1_PATCHES) $(FIX_ORIGINALS) FORCE
	$(call stamp,patch $(shell patch --version | head -1))

$(FIX_1.1_SOURCES)/.patched: $(FIX_1.1_SOURCES).sha
	$(call patched_sources,$(FIX_1.1_SOURCES),$(FIX_1.1_PATCHES))

# DESIGN DESCRIPTIONS
# designs/*_fix.json are written from the 1.0 and 2.0 descriptions of the same level, with the
# RTL of the release and one run for each test of the 2.2 bench. Both releases take the 2.2
# model, which keeps the rules of every release. fix-designs-same writes them again into the
# build and must find the committed files equal, and must refuse a copy with a run left out.
FIX_DESIGNS := opu_partition_fix:opu_partition:$(FIX_1.1_SOURCES):1.2 \
	opu_cluster_fix:opu_cluster:$(FIX_1.1_SOURCES):1.2 \
	opu_partition_1ghz_fix:opu_partition_1ghz:$(FIX_SOURCES):2.2 \
	opu_cluster_1ghz_fix:opu_cluster_1ghz:$(FIX_SOURCES):2.2
FIX_DESIGNS_BUILD := build/fix/designs

# $(call fix_designs,out folder): every description, written into the folder
fix_designs = $(foreach entry,$(FIX_DESIGNS),python3 scripts/design_json.py \
	--base designs/$(word 2,$(subst :, ,$(entry))).json --rtl $(word 3,$(subst :, ,$(entry)))/rtl \
	--bench $(FIX_SOURCES)/tb --model $(FIX_SOURCES)/model/opu_model.py \
	--release $(word 4,$(subst :, ,$(entry))) --out $(1)/$(word 1,$(subst :, ,$(entry))).json &&) true

fix-designs: fix-sources fix-1.1-sources
	$(call fix_designs,designs)

fix-designs-same: fix-sources fix-1.1-sources
	@rm -rf $(FIX_DESIGNS_BUILD) && mkdir -p $(FIX_DESIGNS_BUILD)/bad
	$(call fix_designs,$(FIX_DESIGNS_BUILD))
	@for entry in $(FIX_DESIGNS); do name=$${entry%%:*}; \
		cmp designs/$$name.json $(FIX_DESIGNS_BUILD)/$$name.json \
		|| { echo "FAIL designs/$$name.json is not the one that make fix-designs writes"; exit 1; }; done
	@echo "PASS the four descriptions of 1.2 and 2.2 are those that make fix-designs writes"
	@python3 -c "import json, sys; design = json.load(open(sys.argv[1])); design['bench']['plusargs'].pop(); \
		open(sys.argv[2], 'w').write(json.dumps(design, indent=2) + '\n')" \
		$(FIX_DESIGNS_BUILD)/opu_cluster_1ghz_fix.json $(FIX_DESIGNS_BUILD)/bad/opu_cluster_1ghz_fix.json
	@if cmp -s designs/opu_cluster_1ghz_fix.json $(FIX_DESIGNS_BUILD)/bad/opu_cluster_1ghz_fix.json; then \
		echo "the comparison passed a description with a run left out"; exit 1; fi
	@echo "refused: $(FIX_DESIGNS_BUILD)/bad/opu_cluster_1ghz_fix.json, last run left out"

# RELEASE 2.2 LAYOUT
# The 2.0 partition and top stages with every hook of 2.0, in folders of their own. The top's
# strip and spine taps stand 15 ps after the partitions' mean, for the fill inputs' hold at FF,
# as in 1.2: without the lag the hold ECO wanted 2,174 delay cells, found room for 1,428 and
# left the fill inputs at +1.7 ps in sign-off; with it, 1,619 cells fit.
FIX_PARTITION := build/opu_partition_1ghz_fix
FIX_CLUSTER := build/opu_cluster_1ghz_fix

FIX_PARTITION_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(FIX_SOURCES)/rtl \
	PARTITION_BUILD=$(FIX_PARTITION) PARTITION_SDC=constraints/opu_partition_1ghz.sdc \
	PARTITION_FLOORPLAN_HOOKS=flow/partition/power_columns.tcl \
	PARTITION_SCAN_STITCH_HOOKS=flow/partition/spares.tcl

FIX_CLUSTER_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(FIX_SOURCES)/rtl \
	CLUSTER_BUILD=$(FIX_CLUSTER) CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc \
	CLUSTER_PARTITION_BUILD=$(FIX_PARTITION) CLUSTER_TAP_LAG=15 CLUSTER_FLOORPLAN_HOOKS=flow/cluster/regions_spine.tcl \
	CLUSTER_PLACE_HOOKS=flow/cluster/spares.tcl \
	CLUSTER_CTS_HOOKS="flow/cluster/port_branches.tcl flow/cluster/scan_tails.tcl" \
	CLUSTER_DETAIL_ROUTE_HOOKS="$(FIX_ECO_HOOKS)"

# The routed-top ECOs of 2.0, then delay cells ahead of the reset synchronizers' clears where
# shift mode's removal check at SS comes within 10 ps of a miss.
FIX_ECO_HOOKS = $(SPEED_ECO_HOOKS) flow/cluster/eco_scan_removal.tcl flow/cluster/eco_removal.tcl

# The pictures come from the stages' DEFs, which only a finished stage leaves behind.
partition-2.2: fix-sources
	$(FIX_PARTITION_MAKE) partition
	$(FIX_PARTITION_MAKE) pictures-partition

cluster-2.2: partition-2.2
	$(FIX_CLUSTER_MAKE) cluster

# The hooks source shared scripts, which their stages' stamps must see.
$(FIX_PARTITION)/stamps/scan_stitch.sha: flow/common/spares.tcl
$(FIX_CLUSTER)/stamps/place.sha: flow/common/spares.tcl
$(FIX_CLUSTER)/stamps/detail_route.sha: flow/cluster/eco_scan.tcl

# Where the spare groups stand on the routed 2.2 partition and top.
$(FIX_PARTITION)/spares.png: $(FIX_PARTITION)/final/opu_partition.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(SPARE_PICTURE_LEFS:%=--lef %) --pattern '^spare_' --out $@

$(FIX_CLUSTER)/spares.png: $(FIX_CLUSTER)/final/opu_cluster.def $(FIX_PARTITION)/views/opu_partition.lef \
		scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(SPARE_PICTURE_LEFS:%=--lef %) --lef $(FIX_PARTITION)/views/opu_partition.lef \
		--pattern '^spare_' --scale 2 --out $@

picture-spares-2.2: fix
	$(MAKE) --no-print-directory $(FIX_PARTITION)/spares.png $(FIX_CLUSTER)/spares.png

# RELEASE 1.2 LAYOUT
# The 1.0 partition and top stages on the 1.2 RTL, with two changes at the top. Laid out anew,
# its tree put the strip and spine taps on their target and the fill port taps on theirs, 50 ps
# ahead, where the 1.0 tree had happened to leave them 70 ps apart: the fill inputs came to 0 ps
# of hold at FF, and the hold ECO found no room for the 1,600 delay cells that its target asked
# for. The strip and spine taps therefore stand 23 ps after the partitions' mean, and the routed
# top then gets the hold ECO and the removal ECO of 2.2. At 850 MHz its paths keep about 60 ps
# of setup at SS with the lag. A lag of 25 ps put the top's register skew at SS 0.1 ps over the
# limit of 100 ps (own clock tree check, run r12); 23 ps reads 97.7 ps on a development build.
FIX_1.1_PARTITION := build/opu_partition_fix
FIX_1.1_CLUSTER := build/opu_cluster_fix

FIX_1.1_PARTITION_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(FIX_1.1_SOURCES)/rtl \
	PARTITION_BUILD=$(FIX_1.1_PARTITION)

FIX_1.1_CLUSTER_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(FIX_1.1_SOURCES)/rtl \
	CLUSTER_BUILD=$(FIX_1.1_CLUSTER) CLUSTER_PARTITION_BUILD=$(FIX_1.1_PARTITION) CLUSTER_TAP_LAG=23 \
	CLUSTER_DETAIL_ROUTE_HOOKS="flow/cluster/eco_scan_ff.tcl flow/cluster/eco_scan_ss.tcl flow/cluster/eco_hold.tcl \
		flow/cluster/eco_scan_removal.tcl flow/cluster/eco_removal.tcl"

$(FIX_1.1_CLUSTER)/stamps/detail_route.sha: flow/cluster/eco_scan.tcl

partition-1.2: fix-1.1-sources
	$(FIX_1.1_PARTITION_MAKE) partition

cluster-1.2: partition-1.2
	$(FIX_1.1_CLUSTER_MAKE) cluster

# OWN CHECKS ON RELEASE 2.2
# The checks of release 2.0, each on the 2.2 RTL or layouts, with the 2.0 constraints and the
# spare counts of 2.0. Flat IR takes its power from the 2.2 sign-off runs and the SRAM floor of
# 2.35 mW per macro, so these checks follow them.
FIX_CHECKS := build/checks_2.2
FIX_LEVELS := build/levels_2.2
FIX_SCAN_LOGS := $(FIX_PARTITION)/logs/scan_reorder.log $(FIX_PARTITION)/logs/scan_stitch.log
FIX_PARTITION_SPARES := 297
FIX_CLUSTER_SPARES := 242
FIX_SPARES = opu_cluster:$(FIX_CLUSTER)/final/opu_cluster.def:$(FIX_CLUSTER_SPARES) \
	opu_partition:$(FIX_PARTITION)/final/opu_partition.def:$(FIX_PARTITION_SPARES)

fix-own-checks: fix
	RTL_DIR=$(FIX_SOURCES)/rtl $(MAKE) --no-print-directory lane-latency lane-latency-bad reset-x reset-x-bad \
		CHECKS_BUILD=$(FIX_CHECKS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_BUILD=$(FIX_CHECKS) \
		SCAN_NETLIST=$(FIX_PARTITION)/final/opu_partition.def SCAN_STITCH_LOGS="$(FIX_SCAN_LOGS)"
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-cluster-bad CHECKS_BUILD=$(FIX_CHECKS) \
		SCAN_CLUSTER_NETLISTS="$(FIX_CLUSTER)/views/opu_cluster.v $(FIX_PARTITION)/views/opu_partition.v" \
		SCAN_CLUSTER_PARTITION_LOGS="$(FIX_SCAN_LOGS)" \
		SCAN_CLUSTER_TOP_LOGS="$(FIX_CLUSTER)/logs/post_cts.log $(FIX_CLUSTER)/logs/place.log"
	$(MAKE) --no-print-directory handoff-2.2
	$(MAKE) --no-print-directory levels levels-bad LEVELS_BUILD=$(FIX_LEVELS) \
		LEVELS_TOP=$(FIX_CLUSTER)/final/opu_cluster.def LEVELS_PARTITION=$(FIX_PARTITION)/final/opu_partition.def \
		LEVELS_PARTITION_NETLIST=$(FIX_PARTITION)/views/opu_partition.v LEVELS_BUMPS=$(FIX_CLUSTER)/bumps.txt \
		LEVELS_TOP_SPEF=$(FIX_CLUSTER)/views/opu_cluster.spef \
		LEVELS_PARTITION_SPEF=$(FIX_PARTITION)/views/opu_partition.spef \
		LEVELS_FUNC_SDC=constraints/opu_cluster_1ghz.sdc LEVELS_SHIFT_SDC=constraints/opu_cluster_1ghz_shift.sdc \
		LEVELS_FLAT_FUNC_SDC=build/handoff/2.2/opu_cluster/opu_cluster_func_CORNER.sdc \
		LEVELS_FLAT_SHIFT_SDC=build/handoff/2.2/opu_cluster/opu_cluster_shift_CORNER.sdc \
		LEVELS_IR_RUNS="--partition-run opu_partition-1ghz-fix --top-run opu_cluster-1ghz-fix --sram-floor-mw 2.35"
	$(MAKE) --no-print-directory lef-pins-bad LEF_PINS_LEF=$(FIX_CLUSTER)/views/opu_cluster.lef \
		HANDOFF_CHECKS=build/handoff_checks_2.2
	$(MAKE) --no-print-directory fix-spares-bad

# The hand-off counts the spare cells of each level. That count must refuse a copy of the
# partition's DEF with one spare cell taken out.
FIX_SPARES_BAD := $(FIX_CHECKS)/spares_bad

fix-spares-bad: fix
	@mkdir -p $(FIX_SPARES_BAD)
	sed '0,/^ *- spare_/{/^ *- spare_/d}' $(FIX_PARTITION)/final/opu_partition.def > $(FIX_SPARES_BAD)/opu_partition.def
	@scripts/bad_case.sh "spare count, one spare cell taken out" $(FIX_SPARES_BAD)/spare_list.log \
		'^FAIL spare list: [0-9]+ spare cells in .*, $(FIX_PARTITION_SPARES) expected' \
		python3 scripts/spare_list.py --def $(FIX_SPARES_BAD)/opu_partition.def --expect $(FIX_PARTITION_SPARES) \
		--out $(FIX_SPARES_BAD)/spare_cells.csv
	@rm -f $(FIX_SPARES_BAD)/opu_partition.def

handoff-2.2: fix
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/2.2 \
		CLUSTER_BUILD=$(FIX_CLUSTER) CLUSTER_PARTITION_BUILD=$(FIX_PARTITION) \
		HANDOFF_CLUSTER_SDCS="constraints/opu_cluster_1ghz.sdc constraints/opu_cluster_1ghz_shift.sdc" \
		HANDOFF_PARTITION_SDC=constraints/opu_partition_1ghz.sdc HANDOFF_SPARES="$(FIX_SPARES)"

# OWN CHECKS ON RELEASE 1.2
# The checks of release 1.1, each on the 1.2 RTL or layouts, with the 1.x constraints. The scan
# lengths come from the partition's own stitch and reorder logs, as in 1.0. Flat IR takes its
# power from the 1.2 sign-off runs, so these checks follow them.
FIX_1.1_CHECKS := build/checks_1.2
FIX_1.1_LEVELS := build/levels_1.2
FIX_1.1_SCAN_LOGS := $(FIX_1.1_PARTITION)/logs/scan_reorder.log $(FIX_1.1_PARTITION)/logs/scan_stitch.log

fix-1.1-own-checks: fix-1.1
	RTL_DIR=$(FIX_1.1_SOURCES)/rtl $(MAKE) --no-print-directory lane-latency lane-latency-bad reset-x reset-x-bad \
		CHECKS_BUILD=$(FIX_1.1_CHECKS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_BUILD=$(FIX_1.1_CHECKS) \
		SCAN_NETLIST=$(FIX_1.1_PARTITION)/final/opu_partition.def SCAN_STITCH_LOGS="$(FIX_1.1_SCAN_LOGS)"
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-cluster-bad CHECKS_BUILD=$(FIX_1.1_CHECKS) \
		SCAN_CLUSTER_NETLISTS="$(FIX_1.1_CLUSTER)/views/opu_cluster.v $(FIX_1.1_PARTITION)/views/opu_partition.v" \
		SCAN_CLUSTER_PARTITION_LOGS="$(FIX_1.1_SCAN_LOGS)" \
		SCAN_CLUSTER_TOP_LOGS="$(FIX_1.1_CLUSTER)/logs/post_cts.log $(FIX_1.1_CLUSTER)/logs/place.log"
	$(MAKE) --no-print-directory handoff-1.2
	$(MAKE) --no-print-directory levels levels-bad LEVELS_BUILD=$(FIX_1.1_LEVELS) \
		LEVELS_TOP=$(FIX_1.1_CLUSTER)/final/opu_cluster.def \
		LEVELS_PARTITION=$(FIX_1.1_PARTITION)/final/opu_partition.def \
		LEVELS_PARTITION_NETLIST=$(FIX_1.1_PARTITION)/views/opu_partition.v LEVELS_BUMPS=$(FIX_1.1_CLUSTER)/bumps.txt \
		LEVELS_TOP_SPEF=$(FIX_1.1_CLUSTER)/views/opu_cluster.spef \
		LEVELS_PARTITION_SPEF=$(FIX_1.1_PARTITION)/views/opu_partition.spef \
		LEVELS_FLAT_FUNC_SDC=build/handoff/1.2/opu_cluster/opu_cluster_func_CORNER.sdc \
		LEVELS_FLAT_SHIFT_SDC=build/handoff/1.2/opu_cluster/opu_cluster_shift_CORNER.sdc \
		LEVELS_IR_RUNS="--partition-run opu_partition-fix --top-run opu_cluster-fix"
	$(MAKE) --no-print-directory lef-pins-bad LEF_PINS_LEF=$(FIX_1.1_CLUSTER)/views/opu_cluster.lef \
		HANDOFF_CHECKS=build/handoff_checks_1.2

handoff-1.2: fix-1.1
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/1.2 \
		CLUSTER_BUILD=$(FIX_1.1_CLUSTER) CLUSTER_PARTITION_BUILD=$(FIX_1.1_PARTITION)

# SIGN-OFF OF RELEASES 2.2 AND 1.2
# Each top waits for its own partition's run, which its levels check reads. Both releases' runs
# read the 2.2 bench.
signoff-2.2-partition: partition-2.2
	signoff run signoff/opu_partition_1ghz_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.2) \
		--out $(SIGNOFF_OUT)/opu_partition-1ghz-fix

signoff-2.2-cluster: cluster-2.2 signoff-2.2-partition
	signoff run signoff/opu_cluster_1ghz_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.2) \
		--out $(SIGNOFF_OUT)/opu_cluster-1ghz-fix

signoff-2.2: signoff-2.2-partition signoff-2.2-cluster
	$(MAKE) --no-print-directory fix-own-checks

signoff-1.2-partition: partition-1.2 fix-sources
	signoff run signoff/opu_partition_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_1.2) \
		--out $(SIGNOFF_OUT)/opu_partition-fix

signoff-1.2-cluster: cluster-1.2 fix-sources signoff-1.2-partition
	signoff run signoff/opu_cluster_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_1.2) \
		--out $(SIGNOFF_OUT)/opu_cluster-fix

signoff-1.2: signoff-1.2-partition signoff-1.2-cluster
	$(MAKE) --no-print-directory fix-1.1-own-checks

# PICTURES
# The committed pictures of the products' routed tops in runs/images.
.PHONY: release-pictures-fix
release-pictures-fix: fix fix-1.1
	python3 scripts/shrink_png.py --factor 4 $(FIX_CLUSTER)/6_detail_route.png runs/images/cluster_route_2.2.png
	python3 scripts/shrink_png.py --factor 4 $(FIX_1.1_CLUSTER)/6_detail_route.png runs/images/cluster_route_1.2.png
