.PHONY: lane-latency lane-latency-bad reset-x reset-x-bad \
	scan-shift scan-shift-bad scan-shift-small scan-shift-small-bad \
	scan-shift-cluster scan-shift-cluster-bad scan-shift-missing-log

CHECKS_BUILD ?= build/checks
SIM4 ?= tools/sim4.sh

# A bad case is a check run on an input that it must refuse, for the reason given. Its output goes
# to its log, and it prints one line that reads "refused as required"; a check that passes the
# case, or stops for another reason, fails the target (scripts/bad_case.sh --help).
BAD_CASE := scripts/bad_case.sh

# The bad-case runner itself: it must take a refusal for the reason given, and must fail where the
# check passes its case or stops for another reason.
BAD_CASE_SELF := $(CHECKS_BUILD)/bad_case_self

.PHONY: bad-case-self
bad-case-self:
	@mkdir -p $(BAD_CASE_SELF)
	@$(BAD_CASE) "runner, refusal" $(BAD_CASE_SELF)/refusal.log '^FAIL probe: limit 30$$' \
		sh -c 'echo "FAIL probe: limit 30"; exit 1' > $(BAD_CASE_SELF).out
	@grep -q '^bad case runner, refusal: refused as required: probe: limit 30 ' $(BAD_CASE_SELF).out \
		|| { cat $(BAD_CASE_SELF).out; echo "FAIL bad-case runner: a refusal was not reported as one"; exit 1; }
	@for case in "passed:exit 0" "crashed:echo 'no such file'; exit 2" "refused elsewhere:echo 'FAIL probe: limit 31'; exit 1"; do \
		name=$${case%%:*}; command=$${case#*:}; \
		if $(BAD_CASE) "runner, $$name" $(BAD_CASE_SELF)/probe.log '^FAIL probe: limit 30$$' sh -c "$$command" \
			> $(BAD_CASE_SELF).out 2>&1; then \
			cat $(BAD_CASE_SELF).out; echo "FAIL bad-case runner: it took a check that $$name"; exit 1; fi; \
		grep -q '^FAIL bad case runner' $(BAD_CASE_SELF).out \
			|| { cat $(BAD_CASE_SELF).out; echo "FAIL bad-case runner: no FAIL line for a check that $$name"; exit 1; }; \
	done
	@echo "PASS bad-case runner: one refusal taken; a passed case, a crash and another refusal each failed it"

# LANE LATENCY
lane-latency:
	scripts/lane_latency.sh "" $(CHECKS_BUILD)/lane_latency

# The tight case sets the limit to 30 cycles, under the latency of the design; the stall case holds
# wb_ready low for 40 cycles.
lane-latency-bad:
	@$(BAD_CASE) "lane latency, tight" $(CHECKS_BUILD)/lane_latency_tight.log '^FAIL lane latency [0-9]+, limit 30 cycles' \
		scripts/lane_latency.sh tests/cases/lane_latency_tight.args $(CHECKS_BUILD)/lane_latency_tight
	@$(BAD_CASE) "lane latency, stall" $(CHECKS_BUILD)/lane_latency_stall.log '^FAIL lane latency [0-9]+, limit [0-9]+ cycles' \
		scripts/lane_latency.sh tests/cases/lane_latency_stall.args $(CHECKS_BUILD)/lane_latency_stall

# FOUR-STATE RESET
reset-x:
	SIM4=$(SIM4) scripts/reset_x.sh "" $(CHECKS_BUILD)/reset_x

reset-x-bad:
	@for case in early unknown_input; do \
		SIM4=$(SIM4) $(BAD_CASE) "reset X, $$case" $(CHECKS_BUILD)/reset_x_$$case.log \
			'^FAIL reset X check: [1-9][0-9]* of [0-9]+ runs failed, [0-9]+ checks, [1-9][0-9]* faults' \
			scripts/reset_x.sh tests/cases/reset_x_$$case.args $(CHECKS_BUILD)/reset_x_$$case || exit 1; \
	done

# SCAN SHIFT
# The netlist may be a DEF, which OpenROAD turns into Verilog first. The expected lengths come
# from the newest of the reorder and stitch logs that lists every chain, since the reorder keeps
# them. SCAN_EXPECT, where given, replaces the logs.
comma := ,
empty :=
space := $(empty) $(empty)
comma_list = $(subst $(space),$(comma),$(strip $(1)))

SCAN_NETLIST ?= build/opu_partition/place.def
SCAN_TOP ?= opu_partition
SCAN_CHAINS ?= 8
SCAN_CLOCKS ?= core_clk=0-6 ring_clk=7
SCAN_STITCH_LOGS ?= build/opu_partition/logs/scan_reorder.log build/opu_partition/logs/scan_stitch.log
SCAN_EXPECT ?=
SCAN_ARGS = --top $(SCAN_TOP) --chains $(SCAN_CHAINS) $(SCAN_CLOCKS:%=--clock %) \
	$(if $(SCAN_EXPECT),--expect $(SCAN_EXPECT),--expect-log $(call comma_list,$(SCAN_STITCH_LOGS)))
SCAN_BROKEN := $(CHECKS_BUILD)/scan_shift_bad/broken$(suffix $(SCAN_NETLIST))

scan-shift:
	scripts/scan_shift.py --netlist $(SCAN_NETLIST) $(SCAN_ARGS) --out $(CHECKS_BUILD)/scan_shift

# A chain broken by one open scan input must be reported by the chain, and so fail the check.
SCAN_BROKEN_REASON := ^chain +[0-9]+ on .* never followed scan_in .* FAIL$$

scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	tests/cases/scan_shift_break.py $(SCAN_NETLIST) $(SCAN_BROKEN)
	@$(BAD_CASE) "scan shift, broken chain" $(CHECKS_BUILD)/scan_shift_bad.log '$(SCAN_BROKEN_REASON)' \
		scripts/scan_shift.py --netlist $(SCAN_BROKEN) $(SCAN_ARGS) --out $(CHECKS_BUILD)/scan_shift_bad

# The whole cluster: the top's netlist with the partition's, and its 72 chains, eight of each
# partition and then the top's own, which its logs number 64 to 71.
SCAN_CLUSTER_NETLISTS ?= build/opu_cluster/views/opu_cluster.v build/opu_partition/views/opu_partition.v
SCAN_CLUSTER_PARTITION_LOGS ?= $(SCAN_STITCH_LOGS)
SCAN_CLUSTER_TOP_LOGS ?= build/opu_cluster/logs/post_cts.log build/opu_cluster/logs/place.log
SCAN_CLUSTER_PARTITION_CHAINS = 0-7 8-15 16-23 24-31 32-39 40-47 48-55 56-63
SCAN_CLUSTER_ARGS = --top opu_cluster --chains 72 \
	--clock core_clk=0-6,8-14,16-22,24-30,32-38,40-46,48-54,56-62,64-70 \
	--clock ring_clk=7,15,23,31,39,47,55,63,71 \
	$(foreach chains,$(SCAN_CLUSTER_PARTITION_CHAINS),--expect-log $(chains)=$(call comma_list,$(SCAN_CLUSTER_PARTITION_LOGS))) \
	--expect-log 64-71=$(call comma_list,$(SCAN_CLUSTER_TOP_LOGS))
SCAN_CLUSTER_BROKEN := $(CHECKS_BUILD)/scan_shift_cluster_bad/opu_cluster.v

scan-shift-cluster:
	scripts/scan_shift.py $(SCAN_CLUSTER_NETLISTS:%=--netlist %) $(SCAN_CLUSTER_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_cluster

scan-shift-cluster-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_cluster_bad
	tests/cases/scan_shift_break.py $(word 1,$(SCAN_CLUSTER_NETLISTS)) $(SCAN_CLUSTER_BROKEN)
	@$(BAD_CASE) "cluster scan shift, broken chain in the top" $(CHECKS_BUILD)/scan_shift_cluster_bad.log \
		'$(SCAN_BROKEN_REASON)' scripts/scan_shift.py --netlist $(SCAN_CLUSTER_BROKEN) \
		$(addprefix --netlist ,$(wordlist 2,9,$(SCAN_CLUSTER_NETLISTS))) $(SCAN_CLUSTER_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_cluster_bad

# Logs that must not give lengths: none at all, one chain line left out, and one line cut short,
# and the top's logs missing from the cluster. Each run must stop with its own message before
# anything is built.
SCAN_LOGS_BAD = $(CHECKS_BUILD)/scan_shift_logs
SCAN_LOG_CASES = missing:$(SCAN_LOGS_BAD)/absent.log:missing short:tests/cases/scan_log_short.log:lists \
	unparsed:tests/cases/scan_log_unparsed.log:understood

scan-shift-missing-log:
	@mkdir -p $(SCAN_LOGS_BAD)
	@for case in $(SCAN_LOG_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; log=$${rest%:*}; word=$${rest##*:}; \
		$(BAD_CASE) "scan shift, $$name log" $(SCAN_LOGS_BAD)/$$name.log "^FAIL scan shift: .*$$word" \
			$(MAKE) --no-print-directory scan-shift SCAN_STITCH_LOGS=$$log SCAN_EXPECT= \
			CHECKS_BUILD=$(SCAN_LOGS_BAD)/$$name || exit 1; \
	done
	@$(BAD_CASE) "cluster scan shift, top's logs missing" $(SCAN_LOGS_BAD)/cluster.log '^FAIL scan shift: .*missing' \
		$(MAKE) --no-print-directory scan-shift-cluster SCAN_CLUSTER_TOP_LOGS=$(SCAN_LOGS_BAD)/absent.log \
		CHECKS_BUILD=$(SCAN_LOGS_BAD)/cluster

# Hand-made netlist of three chains, with buffered, gated and inverted links.
SCAN_SMALL_ARGS = --top scan_small --chains 3 --clock core_clk=0-1 --clock ring_clk=2 --expect 3,4,2

scan-shift-small:
	scripts/scan_shift.py --netlist tests/cases/scan_shift_small.v $(SCAN_SMALL_ARGS) \
		--out $(CHECKS_BUILD)/scan_shift_small

scan-shift-small-bad:
	@$(BAD_CASE) "scan shift, small netlist with a broken chain" $(CHECKS_BUILD)/scan_shift_small_broken.log \
		'^chain +[0-9]+ on .* FAIL$$' scripts/scan_shift.py --netlist tests/cases/scan_shift_small_broken.v \
		$(SCAN_SMALL_ARGS) --out $(CHECKS_BUILD)/scan_shift_small_broken
