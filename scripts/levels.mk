.PHONY: levels levels-bad flat-timing flat-timing-bad clock-tree clock-tree-bad \
	targets targets-bad flat-ir flat-ir-bad port-groups

ifndef PNR
include tools/tools.mk
endif

# INPUTS
LEVELS_BUILD ?= build/levels
LEVELS_TOP ?= build/opu_cluster/final/opu_cluster.def
LEVELS_PARTITION ?= build/opu_partition/final/opu_partition.def
LEVELS_TOP_NETLIST ?= $(LEVELS_TOP)
LEVELS_PARTITION_NETLIST ?= build/opu_partition/views/opu_partition.v
# The partition's abstract and SS timing view, with which the top's DEF is read: those of the
# same partition build as its netlist.
LEVELS_PARTITION_LEF ?= $(LEVELS_PARTITION_NETLIST:.v=.lef)
LEVELS_PARTITION_LIB ?= $(LEVELS_PARTITION_NETLIST:.v=_SS.lib)
LEVELS_TOP_SPEF ?= build/opu_cluster/views/opu_cluster.spef
LEVELS_PARTITION_SPEF ?= build/opu_partition/views/opu_partition.spef
LEVELS_BUMPS ?= build/opu_cluster/bumps.txt
LEVELS_IDEAL ?=  # 1 for a stage before the clock tree
LEVELS_IR_RUNS ?=  # the sign-off run folders that give power, where not the levels' names
LEVELS_FUNC_SDC ?= constraints/opu_cluster.sdc
LEVELS_SHIFT_SDC ?= constraints/opu_cluster_shift.sdc
# Flat timing may read the hand-off's SDCs, one a corner (CORNER in the path), which name the
# register that the top's constraints take as the port budgets' reference. Run flat, the
# constraints would take the register nearest the mean of every register in the cluster,
# partitions' included, where the budgets count from the mean of the top's.
LEVELS_FLAT_FUNC_SDC ?= $(LEVELS_FUNC_SDC)
LEVELS_FLAT_SHIFT_SDC ?= $(LEVELS_SHIFT_SDC)

# OpenSTA times the hierarchy as each level's SPEF describes it. The router, which merges the
# levels into one netlist, timed some paths through partition pins 10 ps apart from it, so it
# only turns the DEFs into netlists and parasitics here.
LEVELS_RUN = ROUTER="$(PNR)"
# A bad case's output goes to its log; it prints one line that reads "refused as required"
# (scripts/bad_case.sh --help).
BAD_CASE := scripts/bad_case.sh
LEVELS_INPUTS = --top $(LEVELS_TOP) --partition $(LEVELS_PARTITION)
LEVELS_NETLISTS = --top $(LEVELS_TOP_NETLIST) --partition $(LEVELS_PARTITION_NETLIST) \
	--top-spef $(LEVELS_TOP_SPEF) --partition-spef $(LEVELS_PARTITION_SPEF) \
	--partition-lef $(LEVELS_PARTITION_LEF) --partition-lib $(LEVELS_PARTITION_LIB)

levels: flat-timing clock-tree targets flat-ir

levels-bad: flat-timing-bad clock-tree-bad targets-bad flat-ir-bad

# FLAT TIMING
flat-timing:
	$(LEVELS_RUN) scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) \
		--func-sdc $(LEVELS_FLAT_FUNC_SDC) --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) --out $(LEVELS_BUILD)/flat_timing

# The first bad case adds 600 ps of setup uncertainty in func; the second reads the clock gates'
# arcs as shipped, which leave the registers behind them unclocked in shift.
flat-timing-bad:
	@$(LEVELS_RUN) $(BAD_CASE) "flat timing, 600 ps of uncertainty" $(LEVELS_BUILD)/flat_timing_bad.log \
		'^FAIL flat timing: worst setup -[0-9.]+ ps \(func SS\)' \
		scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) \
		--func-sdc tests/cases/flat_timing_uncertainty.sdc --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) \
		--out $(LEVELS_BUILD)/flat_timing_bad
	@$(LEVELS_RUN) $(BAD_CASE) "flat timing, stock clock gates" $(LEVELS_BUILD)/flat_timing_stock_icg.log \
		'^FAIL flat timing: .*unconstrained endpoints in shift' \
		scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) --stock-icg \
		--func-sdc $(LEVELS_FLAT_FUNC_SDC) --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) \
		--out $(LEVELS_BUILD)/flat_timing_stock_icg

# PORT GROUPS
# Flat slack and port arrival of each port group in func, beside the timing views' table.
port-groups:
	$(LEVELS_RUN) scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) \
		--func-sdc $(LEVELS_FUNC_SDC) --report scripts/port_groups.tcl --out $(LEVELS_BUILD)/port_groups

# CLOCK TREE
# Both clocks at SS, TT and FF. The second bad case takes the FF Liberty away, which must fail
# before any timing starts.
TREE_NO_FF = $(LEVELS_BUILD)/clock_tree_no_ff

clock-tree:
	$(LEVELS_RUN) scripts/clock_tree.sh $(LEVELS_NETLISTS) --sdc $(LEVELS_FUNC_SDC) --out $(LEVELS_BUILD)/clock_tree

clock-tree-bad:
	@$(LEVELS_RUN) $(BAD_CASE) "clock tree, core_clk 700 ps late at the port" $(LEVELS_BUILD)/clock_tree_bad.log \
		'^core_clk +SS +[0-9]+ +[0-9.]+ +[0-9.]+ +[0-9.-]+ +FAIL$$' \
		scripts/clock_tree.sh $(LEVELS_NETLISTS) --sdc tests/cases/clock_tree_late_port.sdc \
		--out $(LEVELS_BUILD)/clock_tree_bad
	@rm -rf $(TREE_NO_FF) && mkdir -p $(TREE_NO_FF)/platforms/asap7/lib/NLDM
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*; do \
		case $$lib in *_FF_*) ;; *) ln -s $$lib $(TREE_NO_FF)/platforms/asap7/lib/NLDM/ ;; esac; done
	@FLOW_HOME=$(abspath $(TREE_NO_FF)) $(LEVELS_RUN) $(BAD_CASE) "clock tree, no FF Liberty" $(TREE_NO_FF)/check.log \
		'^FAIL clock tree: no .* Liberty at FF' scripts/clock_tree.sh $(LEVELS_NETLISTS) --out $(TREE_NO_FF)/out

# TARGETS
targets:
	scripts/targets.py $(LEVELS_INPUTS) --partition-lef $(LEVELS_PARTITION_LEF) --out $(LEVELS_BUILD)/targets

# One top with a wide channel, an SLVT top and a signal on M8, each of which the check must refuse.
TARGETS_BAD_CASES := channels:wide_channel slvt_top:slvt_top layers_top:signal_on_M8

targets-bad:
	@for case in $(TARGETS_BAD_CASES); do \
		rule=$${case%%:*}; name=$${case#*:}; \
		$(BAD_CASE) "targets, $$name" $(LEVELS_BUILD)/targets_bad_$$name.log "^FAIL $$rule: " \
			scripts/targets.py --partition $(LEVELS_PARTITION) --partition-lef $(LEVELS_PARTITION_LEF) \
			--top tests/cases/targets_bad_top.def --out $(LEVELS_BUILD)/targets_bad || exit 1; \
	done

# FLAT IR
flat-ir:
	ROUTER="$(PNR)" scripts/flat_ir.py $(LEVELS_INPUTS) --bumps $(LEVELS_BUMPS) $(LEVELS_IR_RUNS) \
		--out $(LEVELS_BUILD)/flat_ir

# The first bad case takes the planned power, which is more than any sign-off run's, so that it
# fails on the bumps alone; the second gives no sign-off power at all, which must fail before
# any analysis.
flat-ir-bad:
	@ROUTER="$(PNR)" $(BAD_CASE) "flat IR, two bumps" $(LEVELS_BUILD)/flat_ir_bad.log '^FAIL flat IR: VDD' \
		scripts/flat_ir.py $(LEVELS_INPUTS) --bumps tests/cases/flat_ir_two_bumps.txt --estimate \
		--out $(LEVELS_BUILD)/flat_ir_bad
	@rm -rf $(LEVELS_BUILD)/flat_ir_no_power && mkdir -p $(LEVELS_BUILD)/flat_ir_no_power/signoff
	@ROUTER="$(PNR)" $(BAD_CASE) "flat IR, no sign-off power" $(LEVELS_BUILD)/flat_ir_no_power.log \
		'^FAIL flat IR: no sign-off power table' \
		scripts/flat_ir.py $(LEVELS_INPUTS) --bumps $(LEVELS_BUMPS) $(LEVELS_IR_RUNS) \
		--signoff $(LEVELS_BUILD)/flat_ir_no_power/signoff --out $(LEVELS_BUILD)/flat_ir_no_power
