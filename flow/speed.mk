# RELEASE 2.0, THE 1.0 GHZ GRADE
# The 1.1 function on a new base at core_clk 1,000 ps, implemented at both levels from
# synthesis. Its sources are the 1.1 sources with one more patch for speed, made in the build
# folder like the ECO's. Its constraints, the extra power straps and the spare cells come in
# through new files and the stage hooks, so every 1.x stage keeps its inputs and its stamp.
.PHONY: speed speed-sources partition-1ghz cluster-1ghz place-partition-1ghz place-cluster-1ghz ir-grid-1ghz \
	speed-own-checks signoff-1ghz signoff-1ghz-partition signoff-1ghz-cluster bench-offgrid picture-spares release-pictures-2.0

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

# The pictures come from the stages' DEFs, which only a finished stage leaves behind.
partition-1ghz: speed-sources
	$(SPEED_PARTITION_MAKE) partition
	$(SPEED_PARTITION_MAKE) pictures-partition

# The hooks source the shared spare-cell script, which their stages' stamps must see.
$(SPEED_PARTITION)/stamps/scan_stitch.sha: flow/common/spares.tcl
$(SPEED_CLUSTER)/stamps/place.sha: flow/common/spares.tcl
$(SPEED_CLUSTER)/stamps/detail_route.sha: flow/cluster/eco_scan.tcl

place-partition-1ghz: speed-sources
	$(SPEED_PARTITION_MAKE) place-partition

# TOP
# The 1.x top stages with the 2.0 constraints and RTL, around the 2.0 partition, and spare
# cells once it is placed.
SPEED_CLUSTER_MAKE = $(MAKE) --no-print-directory RTL_DIR=$(SPEED_SOURCES)/rtl \
	CLUSTER_BUILD=$(SPEED_CLUSTER) CLUSTER_SDC=constraints/opu_cluster_1ghz.sdc \
	CLUSTER_PARTITION_BUILD=$(SPEED_PARTITION) CLUSTER_FLOORPLAN_HOOKS=flow/cluster/regions_spine.tcl \
	CLUSTER_PLACE_HOOKS=flow/cluster/spares.tcl \
	CLUSTER_CTS_HOOKS="flow/cluster/port_branches.tcl flow/cluster/scan_tails.tcl" \
	CLUSTER_DETAIL_ROUTE_HOOKS="$(SPEED_ECO_HOOKS)"

SPEED_ECO_HOOKS := flow/cluster/eco_clock_scan.tcl flow/cluster/eco_clock.tcl flow/cluster/eco_scan_ff.tcl flow/cluster/eco_scan_ss.tcl flow/cluster/eco_hold.tcl

cluster-1ghz: partition-1ghz
	$(SPEED_CLUSTER_MAKE) cluster

place-cluster-1ghz: speed-sources
	$(SPEED_CLUSTER_MAKE) place-cluster

# PARTITION GRID
# The partition's grid with the 2.0 planned power, on its placement before routing: 36 mW, the
# 30 mW plan of 1.x at 1.0 GHz with the leakage of SLVT at its cap, and each SRAM at one access
# per cycle. The 1.1 grid is analysed at the same power for comparison.
SPEED_IR_POWER := 0.036
SPEED_IR_SCALES := 1.00 1.25

$(SPEED_PARTITION)/ir_grid/%/summary.txt: $(SPEED_PARTITION)/place.odb flow/ir/partition.tcl
	@mkdir -p $(@D)
	IR_OUT=$(@D) IR_DEF=$(SPEED_PARTITION)/place.def IR_SCALE=$* IR_POWER=$(SPEED_IR_POWER) IR_CLOCK_HZ=1e9 \
		THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/ir/partition.tcl > $(@D)/ir.log 2>&1 \
		|| { tail -20 $(@D)/ir.log; exit 1; }
	@cat $@

$(SPEED_PARTITION)/ir_grid_1.1/%/summary.txt: build/opu_partition/place.odb flow/ir/partition.tcl
	@mkdir -p $(@D)
	IR_OUT=$(@D) IR_DEF=build/opu_partition/place.def IR_SCALE=$* IR_POWER=$(SPEED_IR_POWER) IR_CLOCK_HZ=1e9 \
		THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/ir/partition.tcl > $(@D)/ir.log 2>&1 \
		|| { tail -20 $(@D)/ir.log; exit 1; }
	@cat $@

ir-grid-1ghz: $(SPEED_IR_SCALES:%=$(SPEED_PARTITION)/ir_grid/%/summary.txt) \
	$(SPEED_IR_SCALES:%=$(SPEED_PARTITION)/ir_grid_1.1/%/summary.txt)

# OWN CHECKS ON RELEASE 2.0
# The checks of release 1.1, each on the 2.0 RTL or layouts, with the 2.0 constraints. Flat IR
# takes its power from the 2.0 sign-off runs and the SRAM floor of 2.35 mW per macro at one
# access per cycle, the 2.35 pJ an access of 1.x at 1.0 GHz, so these checks follow them.
SPEED_CHECKS := build/checks_1ghz
SPEED_LEVELS := build/levels_1ghz
SPEED_SCAN_LOGS := $(SPEED_PARTITION)/logs/scan_reorder.log $(SPEED_PARTITION)/logs/scan_stitch.log
SPEED_SPARES = opu_cluster:$(SPEED_CLUSTER)/final/opu_cluster.def:$(SPEED_CLUSTER_SPARES) \
	opu_partition:$(SPEED_PARTITION)/final/opu_partition.def:$(SPEED_PARTITION_SPARES)
SPEED_PARTITION_SPARES := 297
SPEED_CLUSTER_SPARES := 242

speed-own-checks: speed
	RTL_DIR=$(SPEED_SOURCES)/rtl $(MAKE) --no-print-directory lane-latency lane-latency-bad reset-x reset-x-bad \
		CHECKS_BUILD=$(SPEED_CHECKS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad CHECKS_BUILD=$(SPEED_CHECKS) \
		SCAN_NETLIST=$(SPEED_PARTITION)/final/opu_partition.def SCAN_STITCH_LOGS="$(SPEED_SCAN_LOGS)"
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-cluster-bad CHECKS_BUILD=$(SPEED_CHECKS) \
		SCAN_CLUSTER_NETLISTS="$(SPEED_CLUSTER)/views/opu_cluster.v $(SPEED_PARTITION)/views/opu_partition.v" \
		SCAN_CLUSTER_PARTITION_LOGS="$(SPEED_SCAN_LOGS)" \
		SCAN_CLUSTER_TOP_LOGS="$(SPEED_CLUSTER)/logs/post_cts.log $(SPEED_CLUSTER)/logs/place.log"
	$(MAKE) --no-print-directory levels levels-bad LEVELS_BUILD=$(SPEED_LEVELS) \
		LEVELS_TOP=$(SPEED_CLUSTER)/final/opu_cluster.def LEVELS_PARTITION=$(SPEED_PARTITION)/final/opu_partition.def \
		LEVELS_PARTITION_NETLIST=$(SPEED_PARTITION)/views/opu_partition.v LEVELS_BUMPS=$(SPEED_CLUSTER)/bumps.txt \
		LEVELS_TOP_SPEF=$(SPEED_CLUSTER)/views/opu_cluster.spef \
		LEVELS_PARTITION_SPEF=$(SPEED_PARTITION)/views/opu_partition.spef \
		LEVELS_FUNC_SDC=constraints/opu_cluster_1ghz.sdc LEVELS_SHIFT_SDC=constraints/opu_cluster_1ghz_shift.sdc \
		LEVELS_IR_RUNS="--partition-run opu_partition-1ghz --top-run opu_cluster-1ghz --sram-floor-mw 2.35"
	$(MAKE) --no-print-directory handoff-2.0
	$(MAKE) --no-print-directory lef-pins-bad LEF_PINS_LEF=$(SPEED_CLUSTER)/views/opu_cluster.lef \
		HANDOFF_CHECKS=build/handoff_checks_1ghz

# SIGN-OFF OF RELEASE 2.0
signoff-1ghz-partition: partition-1ghz
	signoff run signoff/opu_partition_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.0) --out $(SIGNOFF_OUT)/opu_partition-1ghz

signoff-1ghz-cluster: cluster-1ghz signoff-1ghz-partition
	signoff run signoff/opu_cluster_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_2.0) --out $(SIGNOFF_OUT)/opu_cluster-1ghz

signoff-1ghz: signoff-1ghz-partition signoff-1ghz-cluster
	$(MAKE) --no-print-directory speed-own-checks

# BENCH OFF THE RING'S GRID
# At 1.0 ns the ring clock is exactly ten core periods, so the clocks keep one phase. The same
# bench at 0.9935 ns lets the phases drift, as at 1.176 ns. Evidence beside sign-off, not a
# sign-off run.
bench-offgrid: speed-sources
	scripts/bench_period.sh $(SPEED_SOURCES) 0.9935 build/bench_offgrid

# PICTURES OF THE SPARE CELLS
# Where the spare groups stand on the routed 2.0 partition and top, drawn from their final DEFs.
SPARE_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

$(SPEED_PARTITION)/spares.png: $(SPEED_PARTITION)/final/opu_partition.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(SPARE_PICTURE_LEFS:%=--lef %) --pattern '^spare_' --out $@

$(SPEED_CLUSTER)/spares.png: $(SPEED_CLUSTER)/final/opu_cluster.def $(SPEED_PARTITION)/views/opu_partition.lef \
		scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(SPARE_PICTURE_LEFS:%=--lef %) --lef $(SPEED_PARTITION)/views/opu_partition.lef \
		--pattern '^spare_' --scale 2 --out $@

# The DEFs exist only once the stages have run, so the pictures are made in a second call.
picture-spares: speed
	$(MAKE) --no-print-directory $(SPEED_PARTITION)/spares.png $(SPEED_CLUSTER)/spares.png

# COMMITTED PICTURES OF RELEASE 2.0
# runs/images/*_2.0.png are made by this target from the build: the routed pictures of both
# levels shrunk four times by scripts/shrink_png.py, and the spare cells' pictures.
release-pictures-2.0: picture-spares
	python3 scripts/shrink_png.py --factor 4 $(SPEED_PARTITION)/detail_route.png runs/images/partition_route_2.0.png
	python3 scripts/shrink_png.py --factor 4 $(SPEED_CLUSTER)/6_detail_route.png runs/images/cluster_route_2.0.png
	cp $(SPEED_PARTITION)/spares.png runs/images/spares_partition_2.0.png
	cp $(SPEED_CLUSTER)/spares.png runs/images/spares_cluster_2.0.png
