# CHECKS ON EVERY LANDING
.PHONY: ci model-tests function-partition function-cluster function-eco-partition function-eco-cluster \
	function-1ghz-partition function-1ghz-cluster function-metal-partition function-metal-cluster \
	function-2.2-partition function-2.2-cluster function-1.2-partition function-1.2-cluster \
	flow-1ghz flow-2.2 gate-partition gate-partition-bad \
	early-partition early-cluster early-1ghz-partition early-1ghz-cluster early-2.2-partition early-2.2-cluster

CI_OUT := build/ci
SIGNOFF_JOBS := 12

# The products, releases 1.2 and 2.2. The targets of the earlier grades stay, and run alone.
ci: model-tests bad-case-self fix-designs-same function-2.2-cluster function-2.2-partition function-1.2-cluster \
	function-1.2-partition bench-fix-releases bench-fix-before bench-fix-1.2-before flow-2.2 \
	early-2.2-partition early-2.2-cluster

# The 1.2 sources hold the model of 1.1, and the 2.2 sources that of 2.2.
model-tests: fix-sources fix-1.1-sources
	python3 -m pytest $(FIX_1.1_SOURCES)/tests/model -q
	python3 -m pytest $(FIX_SOURCES)/tests/model -q

# FUNCTION
# The function checks run once, on the 2.2 sources: lock, design, bench and mutants at both
# levels, and coverage over the whole RTL at the top. The 1.2 configurations keep lock and
# design. A run that fails stays listed in the pending list. bench-fix-releases runs the 2.2
# bench on the RTL of 2.2 and 1.2 in the simulator, and on that of 2.1 and 1.1 as its bad cases;
# bench-fix-before and bench-fix-1.2-before on the 2.2 and 1.2 RTL without the record and drain
# mends, where exactly those mends' tests must fail.
function-2.2-cluster: fix-sources
	signoff run signoff/opu_cluster_1ghz_fix.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/function-2.2-cluster

function-2.2-partition: fix-sources
	signoff run signoff/opu_partition_1ghz_fix.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/function-2.2-partition

function-1.2-cluster: fix-sources fix-1.1-sources
	signoff run signoff/opu_cluster_fix.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-1.2-cluster

function-1.2-partition: fix-sources fix-1.1-sources
	signoff run signoff/opu_partition_fix.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-1.2-partition

# The earlier grades' configurations, by themselves.
function-cluster:
	signoff run signoff/opu_cluster.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-cluster

function-partition:
	signoff run signoff/opu_partition.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-partition

function-eco-cluster: eco-sources
	signoff run signoff/opu_cluster_eco.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-eco-cluster

function-eco-partition: eco-sources
	signoff run signoff/opu_partition_eco.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-eco-partition

function-1ghz-cluster: speed-sources
	signoff run signoff/opu_cluster_1ghz.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-1ghz-cluster

function-1ghz-partition: speed-sources
	signoff run signoff/opu_partition_1ghz.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function-1ghz-partition

function-metal-cluster: metal-sources
	signoff run signoff/opu_cluster_1ghz_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/function-metal-cluster

function-metal-partition: metal-sources
	signoff run signoff/opu_partition_1ghz_metal.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/function-metal-partition

# 1.0 GHZ PARTITION THROUGH PLACEMENT
# The 2.2 partition's stages up to detailed placement, with the placement gate, the floorplan
# and scan check and the equivalence of its synthesized and placed netlists, each also refusing
# its bad case. flow-1ghz does the same for 2.0.
flow-2.2: fix-sources
	$(FIX_PARTITION_MAKE) gate-partition gate-partition-bad check-partition check-partition-bad \
		equiv-partition equiv-partition-bad

flow-1ghz: speed-sources
	$(SPEED_PARTITION_MAKE) gate-partition gate-partition-bad check-partition check-partition-bad \
		equiv-partition equiv-partition-bad

# GLOBAL PLACEMENT GATE
# The stitched placement of the partition: no unconstrained endpoint, no constraint that
# matches nothing, legal macros and every supply pin connected.
# This file is read before the partition's variables are set, so the targets name the stage
# by its make target and the database in the recipe.
gate-partition: place-partition
	$(PARTITION_FLOW) CHECK_DB=$(PARTITION_BUILD)/scan_stitch.odb $(call layout,flow/check_global_place.tcl,$(PARTITION_LOGS)/gate.log)
	@grep -E '^GATE (FAIL|failures)' $(PARTITION_LOGS)/gate.log

# The gate must refuse a constraint file with an unmatched name and an unconstrained output,
# and a copy of the layout with overlapping SRAMs and a loose supply pin.
gate-partition-bad: place-partition
	@if $(PARTITION_FLOW) SDC_FILE=tests/cases/gate_bad.sdc CHECK_DB=$(PARTITION_BUILD)/scan_stitch.odb \
		$(PNR) flow/check_global_place.tcl > $(PARTITION_LOGS)/gate_bad_sdc.log 2>&1; then \
		echo "the gate passed a bad constraint file"; exit 1; fi
	@grep -E '^GATE FAIL' $(PARTITION_LOGS)/gate_bad_sdc.log
	GATE_DB=$(PARTITION_BUILD)/scan_stitch.odb BAD_DB=$(PARTITION_BUILD)/bad/gate.odb \
		$(call layout,tests/cases/gate_damage.tcl,$(PARTITION_LOGS)/gate_damage.log)
	@if $(PARTITION_FLOW) CHECK_DB=$(PARTITION_BUILD)/bad/gate.odb \
		$(PNR) flow/check_global_place.tcl > $(PARTITION_LOGS)/gate_bad_layout.log 2>&1; then \
		echo "the gate passed a damaged layout"; exit 1; fi
	@grep -E '^GATE FAIL' $(PARTITION_LOGS)/gate_bad_layout.log

# EARLY SIGN-OFF
# The partition on its stitched placement, the top on its synthesized netlist.
early-partition: place-partition
	signoff run signoff/opu_partition.toml --early $(PARTITION_BUILD)/scan_stitch.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-partition

early-cluster: synth-cluster views-partition
	signoff run signoff/opu_cluster.toml --early $(CLUSTER_NETLIST) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-cluster

early-1ghz-partition: flow-1ghz
	signoff run signoff/opu_partition_1ghz.toml --early $(SPEED_PARTITION)/scan_stitch.def -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early-1ghz-partition

early-1ghz-cluster: speed-sources
	$(SPEED_PARTITION_MAKE) views-partition
	$(SPEED_CLUSTER_MAKE) synth-cluster
	signoff run signoff/opu_cluster_1ghz.toml --early $(SPEED_CLUSTER)/synth/opu_cluster.v -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early-1ghz-cluster

early-2.2-partition: flow-2.2
	signoff run signoff/opu_partition_1ghz_fix.toml --early $(FIX_PARTITION)/scan_stitch.def -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early-2.2-partition

early-2.2-cluster: fix-sources
	$(FIX_PARTITION_MAKE) views-partition
	$(FIX_CLUSTER_MAKE) synth-cluster
	signoff run signoff/opu_cluster_1ghz_fix.toml --early $(FIX_CLUSTER)/synth/opu_cluster.v -j $(SIGNOFF_JOBS) \
		--out $(CI_OUT)/early-2.2-cluster

include scripts/checks.mk
include scripts/levels.mk
