# SIGN-OFF
.PHONY: signoff signoff-1.0 signoff-partition signoff-cluster own-checks

SIGNOFF_OUT := build/signoff
# For example --record, or --release for the release bars, for every grade or for one, such
# as SIGNOFF_FLAGS_2.2=--record.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1.1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2.0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1.2 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2.2 ?= $(SIGNOFF_FLAGS)

# make signoff builds the two products, releases 1.2 and 2.2, each from synthesis, and signs off
# both levels of each. With make -j2 two sign-off runs go side by side, and each top waits for
# its own partition. The own checks of the grades then run one grade at a time: their flat
# timing opens four sessions of about 4 GB, and in r07 two grades' checks beside a top-level
# sign-off and a release run ran out of memory. The earlier grades are no longer built here.
# Each keeps its targets: signoff-1.0, signoff-eco, signoff-1ghz and signoff-metal build and
# sign off 1.0, 1.1, 2.0 and 2.1 alone.
.PHONY: signoff-runs
signoff:
	$(MAKE) --no-print-directory fix fix-1.1
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory -j1 fix-1.1-own-checks
	$(MAKE) --no-print-directory -j1 fix-own-checks

signoff-runs: signoff-1.2-cluster signoff-2.2-cluster

signoff-1.0: signoff-partition signoff-cluster own-checks

signoff-partition: partition
	signoff run signoff/opu_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/opu_partition

signoff-cluster: cluster signoff-partition
	signoff run signoff/opu_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/opu_cluster

own-checks: partition cluster
	$(MAKE) lane-latency lane-latency-bad reset-x reset-x-bad
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=build/opu_partition/final/opu_partition.def
	$(MAKE) scan-shift-cluster scan-shift-cluster-bad scan-shift-missing-log
	$(MAKE) levels levels-bad
	$(MAKE) handoff-1.0 lef-pins-bad
