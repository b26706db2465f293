# SIGN-OFF
.PHONY: signoff signoff-1.0 signoff-partition signoff-cluster own-checks

SIGNOFF_OUT := build/signoff
# For example --record, or --release for the release bars, for every grade or for one: the
# clean-checkout release run records 2.0 alone, so that 1.1's record check still holds it to
# the figures of its own release.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1.1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2.0 ?= $(SIGNOFF_FLAGS)

# make signoff builds 1.0 as the ECO's start, the 1.1 ECO, release 2.0 and the 2.1 change on it,
# and signs off each grade. With make -j2 two sign-off runs go side by side. The own checks of
# the grades then run one grade at a time: their flat timing opens four sessions of about 4 GB,
# and in r07 two grades' checks beside a top-level sign-off and a release run ran out of
# memory. 2.1's clock and flat timing figures are then compared with 2.0's. Release 1.0 stays
# buildable and can be signed off again with signoff-1.0.
.PHONY: signoff-runs
signoff:
	$(MAKE) --no-print-directory eco speed
	$(MAKE) --no-print-directory metal
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory -j1 eco-own-checks
	$(MAKE) --no-print-directory -j1 speed-own-checks
	$(MAKE) --no-print-directory -j1 metal-own-checks
	$(MAKE) --no-print-directory metal-compare

signoff-runs: signoff-eco-cluster signoff-1ghz-cluster signoff-metal-cluster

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
