# RELEASE 1.1 ECO
# The gradient guard is a functional change on the frozen 1.0 databases. Its RTL and its bench
# and model changes are patches, applied to a copy of the sources in the build folder. Synthesis
# of the patched copy gives the ECO's reference netlist. The ECO stage edits the routed 1.0
# partition before fill, and the partition's fill, GDS and views are then made by its own
# rules in the ECO folder. The top keeps its 1.0 database, and only its GDS and timing views
# take the new partition.
.PHONY: eco eco-sources synth-eco-partition eco-partition eco-cluster eco-own-checks \
	signoff-eco-partition signoff-eco-cluster signoff-eco picture-eco

ECO_SOURCES := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_PARTITION := build/opu_partition_eco
ECO_CLUSTER := build/opu_cluster_eco
ECO_START := build/opu_partition/detail_route.odb

eco: eco-partition eco-cluster

# PATCHED SOURCES
# The copy is made afresh and synced by content, so an unchanged file keeps its date.
ECO_ORIGINALS := $(wildcard rtl/*.sv tb/* sim/* model/*.py tests/model/*.py)

eco-sources: $(ECO_SOURCES)/.patched

$(ECO_SOURCES)/.patched: $(ECO_PATCHES) $(ECO_ORIGINALS)
	@rm -rf $(ECO_SOURCES).next && mkdir -p $(ECO_SOURCES).next
	cp -r rtl tb sim model tests $(ECO_SOURCES).next/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES).next < $$patch || exit 1; done
	@mkdir -p $(ECO_SOURCES)
	rsync -rc --delete $(ECO_SOURCES).next/ $(ECO_SOURCES)/
	@rm -rf $(ECO_SOURCES).next
	@touch $@

# SYNTHESIS OF THE PATCHED RTL
synth-eco-partition: eco-sources
	$(MAKE) --no-print-directory synth-partition RTL_DIR=$(ECO_SOURCES)/rtl PARTITION_BUILD=$(ECO_PARTITION)

# ECO STAGE
# On the routed 1.0 partition, before fill: the new cells by netlist edits, legalized with every
# other cell locked, the touched nets routed again, and the scan chains with their new lengths.
# This file is read before the partition's variables are set, so it names the designs itself.
ECO_NETLIST := $(ECO_PARTITION)/synth/opu_partition.v
ECO_FLOW = DESIGN=opu_partition BUILD_DIR=$(ECO_PARTITION) SDC_FILE=constraints/opu_partition.sdc \
	ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST) ROUTE_THREADS=$(ROUTE_THREADS)

# A make of the partition's own stages in the ECO folder has its own rule for this database.
ifneq ($(PARTITION_BUILD),$(ECO_PARTITION))
$(ECO_PARTITION)/stamps/eco.sha: $(ECO_START) $(ECO_NETLIST) constraints/opu_partition.sdc \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/eco.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(ROUTE_THREADS))

$(ECO_PARTITION)/detail_route.odb: $(ECO_PARTITION)/stamps/eco.sha
	@mkdir -p $(ECO_PARTITION)/logs
	$(ECO_FLOW) $(call layout,flow/partition/eco.tcl,$(ECO_PARTITION)/logs/eco.log)
	@grep '^ECO' $(ECO_PARTITION)/logs/eco.log

$(ECO_PARTITION)/detail_route.def: $(ECO_PARTITION)/detail_route.odb ;
endif


# The partition's later stages run in the ECO folder on the ECO's routed database.
ECO_PARTITION_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(ECO_SOURCES)/rtl PARTITION_BUILD=$(ECO_PARTITION) \
	-o $(ECO_PARTITION)/detail_route.odb -o $(ECO_PARTITION)/detail_route.def

# Synthesis runs in a make of its own, which names the same netlist as its target.
eco-partition: route-partition
	$(MAKE) --no-print-directory synth-eco-partition
	$(MAKE) --no-print-directory $(ECO_PARTITION)/detail_route.odb
	$(ECO_PARTITION_MAKE) gds-partition views-partition

# TOP
# The 1.0 top, its netlist, placement and wires, with the ECO partition's GDS and views: the
# merged GDS and the top's timing views are made again, and nothing else.
ECO_CLUSTER_NETLIST := build/opu_cluster/synth/opu_cluster.v
ECO_CLUSTER_MAKE = $(MAKE) --no-print-directory CLUSTER_BUILD=$(ECO_CLUSTER) \
	CLUSTER_PARTITION_BUILD=$(ECO_PARTITION) CLUSTER_NETLIST=$(ECO_CLUSTER_NETLIST) \
	-o $(ECO_CLUSTER_NETLIST) -o $(ECO_CLUSTER)/final/opu_cluster.odb \
	-o $(ECO_CLUSTER)/final/opu_cluster.def -o $(ECO_CLUSTER)/views/opu_cluster.spef

ECO_CLUSTER_FROZEN := final/opu_cluster.odb final/opu_cluster.def views/opu_cluster.spef \
	views/opu_cluster.v views/opu_cluster.sdc bumps.txt

eco-cluster: eco-partition gds-cluster views-cluster
	@mkdir -p $(ECO_CLUSTER)/final $(ECO_CLUSTER)/views $(ECO_CLUSTER)/logs $(ECO_CLUSTER)/reports
	@for file in $(ECO_CLUSTER_FROZEN); do \
		cmp -s build/opu_cluster/$$file $(ECO_CLUSTER)/$$file || cp build/opu_cluster/$$file $(ECO_CLUSTER)/$$file; done
	$(ECO_CLUSTER_MAKE) gds-cluster views-cluster

# OWN CHECKS ON THE ECO
# The checks of release 1.0, each on the ECO's RTL or layouts. The scan lengths come from the
# ECO stage's log, which traces every chain after the new flops went in. Flat IR takes its power
# from the ECO's sign-off runs, so these checks follow them.
ECO_CHECKS := build/checks_eco
ECO_LEVELS := build/levels_eco
ECO_SCAN_LOG := $(ECO_PARTITION)/logs/eco.log

eco-own-checks: eco
	RTL_DIR=$(ECO_SOURCES)/rtl $(MAKE) --no-print-directory lane-latency lane-latency-bad reset-x reset-x-bad \
		CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_BUILD=$(ECO_CHECKS) \
		SCAN_NETLIST=$(ECO_PARTITION)/final/opu_partition.def SCAN_STITCH_LOGS=$(ECO_SCAN_LOG)
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-cluster-bad CHECKS_BUILD=$(ECO_CHECKS) \
		SCAN_CLUSTER_NETLISTS="$(ECO_CLUSTER)/views/opu_cluster.v $(ECO_PARTITION)/views/opu_partition.v" \
		SCAN_CLUSTER_PARTITION_LOGS=$(ECO_SCAN_LOG)
	$(MAKE) --no-print-directory levels levels-bad LEVELS_BUILD=$(ECO_LEVELS) \
		LEVELS_TOP=$(ECO_CLUSTER)/final/opu_cluster.def LEVELS_PARTITION=$(ECO_PARTITION)/final/opu_partition.def \
		LEVELS_PARTITION_NETLIST=$(ECO_PARTITION)/views/opu_partition.v LEVELS_BUMPS=$(ECO_CLUSTER)/bumps.txt \
		LEVELS_TOP_SPEF=$(ECO_CLUSTER)/views/opu_cluster.spef LEVELS_PARTITION_SPEF=$(ECO_PARTITION)/views/opu_partition.spef \
		LEVELS_IR_RUNS="--partition-run opu_partition-eco --top-run opu_cluster-eco"
	$(MAKE) --no-print-directory handoff-collect lef-pins-bad HANDOFF_OUT=build/handoff/1.1 CLUSTER_BUILD=$(ECO_CLUSTER) \
		CLUSTER_PARTITION_BUILD=$(ECO_PARTITION)

# SIGN-OFF OF THE ECO
signoff-eco-partition: eco-partition
	signoff run signoff/opu_partition_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_1.1) --out $(SIGNOFF_OUT)/opu_partition-eco

signoff-eco-cluster: eco-cluster signoff-eco-partition
	signoff run signoff/opu_cluster_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_1.1) --out $(SIGNOFF_OUT)/opu_cluster-eco

signoff-eco: signoff-eco-partition signoff-eco-cluster
	$(MAKE) --no-print-directory eco-own-checks

# PICTURE OF THE ECO
# Where the new cells landed, on the ECO's routed partition.
ECO_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

$(ECO_PARTITION)/eco.png: $(ECO_PARTITION)/detail_route.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(ECO_PICTURE_LEFS:%=--lef %) \
		--pattern '^eco_|grad_zeroed_q|g_status\[5\]' --out $@

picture-eco: $(ECO_PARTITION)/eco.png
