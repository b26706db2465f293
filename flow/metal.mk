# RELEASE 2.1, METAL-ONLY REVISION OF 2.0
# The step record's new precedence and the head's revision field, made on the final 2.0 top by
# rewiring existing gates and spare cells. Base layers, clock tree, scan chains and pins stay
# those of 2.0, and the partition is the 2.0 partition. The 2.1 sources are the 2.0 sources
# with the patches in metal/, made in the build folder like those of 1.1 and 2.0.
.PHONY: metal metal-sources synth-metal

METAL_SOURCES := build/metal/src
METAL_PATCHES := $(SPEED_PATCHES) metal/rtl.patch $(wildcard metal/bench.patch)
METAL_CLUSTER := build/opu_cluster_metal
METAL_ORIGINALS := $(SPEED_ORIGINALS)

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
	CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc CLUSTER_PARTITION_BUILD=$(SPEED_PARTITION)

synth-metal: metal-sources partition-1ghz
	$(METAL_SYNTH_MAKE) synth-cluster
