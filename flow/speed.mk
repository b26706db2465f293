# RELEASE 2.0, THE 1.0 GHZ GRADE
# The 1.1 function on a new base at core_clk 1,000 ps, implemented at both levels from
# synthesis. Its sources are the 1.1 sources with one more patch for speed, made in the build
# folder like the ECO's. Its constraints, the extra power straps and the spare cells come in
# through new files and the stage hooks, so every 1.x stage keeps its inputs and its stamp.
.PHONY: speed speed-sources partition-1ghz cluster-1ghz

SPEED_SOURCES := build/speed/src
SPEED_PATCHES := eco/rtl.patch eco/bench.patch speed/rtl.patch
SPEED_PARTITION := build/opu_partition_1ghz
SPEED_CLUSTER := build/opu_cluster_1ghz
SPEED_ORIGINALS := $(wildcard rtl/*.sv tb/* sim/* model/*.py tests/model/*.py)

speed: partition-1ghz cluster-1ghz

# PATCHED SOURCES
speed-sources: $(SPEED_SOURCES)/.patched

$(SPEED_SOURCES)/.patched: $(SPEED_PATCHES) $(SPEED_ORIGINALS)
	@rm -rf $(SPEED_SOURCES).next && mkdir -p $(SPEED_SOURCES).next
	cp -r rtl tb sim model tests $(SPEED_SOURCES).next/
	@for patch in $(SPEED_PATCHES); do \
		patch -p1 --quiet --no-backup-if-mismatch -d $(SPEED_SOURCES).next < $$patch || exit 1; done
	@mkdir -p $(SPEED_SOURCES)
	rsync -rc --delete $(SPEED_SOURCES).next/ $(SPEED_SOURCES)/
	@rm -rf $(SPEED_SOURCES).next
	@touch $@

# PARTITION
# The 1.x partition stages with the 2.0 constraints, column straps in the grid and spare cells
# after the scan stitch.
SPEED_PARTITION_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(SPEED_SOURCES)/rtl \
	PARTITION_BUILD=$(SPEED_PARTITION) PARTITION_SDC=constraints/opu_partition_1ghz.sdc \
	PARTITION_FLOORPLAN_HOOKS=flow/partition/power_columns.tcl \
	PARTITION_SCAN_STITCH_HOOKS=flow/partition/spares.tcl

partition-1ghz: speed-sources
	$(SPEED_PARTITION_MAKE) partition pictures-partition

place-partition-1ghz: speed-sources
	$(SPEED_PARTITION_MAKE) place-partition

# TOP
# The 1.x top stages with the 2.0 constraints and RTL, around the 2.0 partition, and spare
# cells once it is placed.
SPEED_CLUSTER_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(SPEED_SOURCES)/rtl \
	CLUSTER_BUILD=$(SPEED_CLUSTER) CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc \
	CLUSTER_PARTITION_BUILD=$(SPEED_PARTITION) CLUSTER_PLACE_HOOKS=flow/cluster/spares.tcl

cluster-1ghz: partition-1ghz
	$(SPEED_CLUSTER_MAKE) cluster

place-cluster-1ghz: speed-sources
	$(SPEED_CLUSTER_MAKE) place-cluster
