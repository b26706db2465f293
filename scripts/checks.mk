.PHONY: lane-latency lane-latency-bad reset-x reset-x-bad \
	scan-shift scan-shift-bad scan-shift-small scan-shift-small-bad \
	scan-shift-cluster scan-shift-cluster-bad

CHECKS_BUILD ?= build/checks
SIM4 ?= tools/sim4.sh

# LANE LATENCY
lane-latency:
	scripts/lane_latency.sh "" $(CHECKS_BUILD)/lane_latency

lane-latency-bad:
	@for case in tight stall; do \
		if scripts/lane_latency.sh tests/cases/lane_latency_$$case.args $(CHECKS_BUILD)/lane_latency_$$case; then \
			echo "the lane latency check passed the case $$case"; exit 1; fi; \
	done

# FOUR-STATE RESET
reset-x:
	SIM4=$(SIM4) scripts/reset_x.sh "" $(CHECKS_BUILD)/reset_x

reset-x-bad:
	@for case in early unknown_input; do \
		if SIM4=$(SIM4) scripts/reset_x.sh tests/cases/reset_x_$$case.args $(CHECKS_BUILD)/reset_x_$$case; then \
			echo "the reset check passed the case $$case"; exit 1; fi; \
	done

# SCAN SHIFT
# The netlist may be a DEF, which OpenROAD turns into Verilog first. The expected lengths are
# those that the stitch reported, when its log is there.
SCAN_NETLIST ?= build/opu_partition/place.def
SCAN_TOP ?= opu_partition
SCAN_CHAINS ?= 8
SCAN_CLOCKS ?= core_clk=0-6 ring_clk=7
SCAN_STITCH_LOG ?= build/opu_partition/logs/scan_stitch.log
SCAN_EXPECT ?= $(shell sed -n 's/^Scan chain [0-9]* on [a-z_]* *\([0-9]*\) flops$$/\1/p' $(SCAN_STITCH_LOG) 2>/dev/null | paste -sd, -)
SCAN_ARGS = --top $(SCAN_TOP) --chains $(SCAN_CHAINS) $(SCAN_CLOCKS:%=--clock %) \
	$(if $(SCAN_EXPECT),--expect $(SCAN_EXPECT))
SCAN_BROKEN := $(CHECKS_BUILD)/scan_shift_bad/broken$(suffix $(SCAN_NETLIST))

scan-shift:
	scripts/scan_shift.py --netlist $(SCAN_NETLIST) $(SCAN_ARGS) --out $(CHECKS_BUILD)/scan_shift

scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	tests/cases/scan_shift_break.py $(SCAN_NETLIST) $(SCAN_BROKEN)
	@if scripts/scan_shift.py --netlist $(SCAN_BROKEN) $(SCAN_ARGS) --out $(CHECKS_BUILD)/scan_shift_bad; then \
		echo "the scan check passed a broken chain"; exit 1; fi

# The whole cluster: the top's netlist with the partition's, and its 72 chains, eight of each
# partition and then the top's own. Expected lengths come from the stitch logs of both levels.
SCAN_CLUSTER_NETLISTS ?= build/opu_cluster/views/opu_cluster.v build/opu_partition/views/opu_partition.v
SCAN_CLUSTER_STITCH_LOGS ?= build/opu_partition/logs/scan_stitch.log build/opu_cluster/logs/place.log
scan_lengths = $(shell sed -n 's/^Scan chain [0-9]* on [a-z_]* *\([0-9]*\) flops$$/\1/p' $(1) 2>/dev/null | paste -sd, -)
SCAN_PARTITION_LENGTHS = $(call scan_lengths,$(word 1,$(SCAN_CLUSTER_STITCH_LOGS)))
SCAN_TOP_LENGTHS = $(call scan_lengths,$(word 2,$(SCAN_CLUSTER_STITCH_LOGS)))
SCAN_CLUSTER_ARGS = --top opu_cluster --chains 72 \
	--clock core_clk=0-6,8-14,16-22,24-30,32-38,40-46,48-54,56-62,64-70 \
	--clock ring_clk=7,15,23,31,39,47,55,63,71 \
	--expect $(subst $(eval) ,,$(foreach p,0 1 2 3 4 5 6 7,$(SCAN_PARTITION_LENGTHS),))$(SCAN_TOP_LENGTHS)
SCAN_CLUSTER_BROKEN := $(CHECKS_BUILD)/scan_shift_cluster_bad/opu_cluster.v

scan-shift-cluster:
	scripts/scan_shift.py $(SCAN_CLUSTER_NETLISTS:%=--netlist %) $(SCAN_CLUSTER_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_cluster

scan-shift-cluster-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_cluster_bad
	tests/cases/scan_shift_break.py $(word 1,$(SCAN_CLUSTER_NETLISTS)) $(SCAN_CLUSTER_BROKEN)
	@if scripts/scan_shift.py --netlist $(SCAN_CLUSTER_BROKEN) $(addprefix --netlist ,$(wordlist 2,9,$(SCAN_CLUSTER_NETLISTS))) \
		$(SCAN_CLUSTER_ARGS) --out $(CHECKS_BUILD)/scan_shift_cluster_bad; then \
		echo "the scan check passed a broken chain in the top"; exit 1; fi

# Hand-made netlist of three chains, with buffered, gated and inverted links.
SCAN_SMALL_ARGS = --top scan_small --chains 3 --clock core_clk=0-1 --clock ring_clk=2 --expect 3,4,2

scan-shift-small:
	scripts/scan_shift.py --netlist tests/cases/scan_shift_small.v $(SCAN_SMALL_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_small

scan-shift-small-bad:
	@if scripts/scan_shift.py --netlist tests/cases/scan_shift_small_broken.v $(SCAN_SMALL_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_small_broken; then \
		echo "the scan check passed a broken chain"; exit 1; fi
