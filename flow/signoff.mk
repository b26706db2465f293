# SIGN-OFF
.PHONY: signoff signoff-1.0 signoff-partition signoff-cluster own-checks

SIGNOFF_OUT := build/signoff
# For example --record, or --release for the release bars, for every grade or for one: the
# clean-checkout release run records 2.0 alone, so that 1.1's record check still holds it to
# the figures of its own release.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1.1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2.0 ?= $(SIGNOFF_FLAGS)

# make signoff builds 1.0 as the ECO's start, the 1.1 ECO and release 2.0, and then signs off
# 1.1 and 2.0 one after the other, each with its own checks, since sign-off runs side by side
# ran out of memory. Release 1.0 stays buildable and can be signed off again with signoff-1.0.
signoff:
	$(MAKE) --no-print-directory eco speed
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-1ghz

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
