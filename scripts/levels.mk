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
LEVELS_INPUTS = --top $(LEVELS_TOP) --partition $(LEVELS_PARTITION)
LEVELS_NETLISTS = --top $(LEVELS_TOP_NETLIST) --partition $(LEVELS_PARTITION_NETLIST) \
	--top-spef $(LEVELS_TOP_SPEF) --partition-spef $(LEVELS_PARTITION_SPEF)

levels: flat-timing clock-tree targets flat-ir

levels-bad: flat-timing-bad clock-tree-bad targets-bad flat-ir-bad

# FLAT TIMING
flat-timing:
	$(LEVELS_RUN) scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) \
		--func-sdc $(LEVELS_FLAT_FUNC_SDC) --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) --out $(LEVELS_BUILD)/flat_timing

flat-timing-bad:
	@if $(LEVELS_RUN) scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) \
		--func-sdc tests/cases/flat_timing_uncertainty.sdc --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) \
		--out $(LEVELS_BUILD)/flat_timing_bad; then \
		echo "the flat timing check passed 600 ps of uncertainty"; exit 1; fi
	@mkdir -p $(LEVELS_BUILD)
	@if $(LEVELS_RUN) scripts/flat_timing.sh $(LEVELS_NETLISTS) $(if $(LEVELS_IDEAL),--ideal) --stock-icg \
		--func-sdc $(LEVELS_FLAT_FUNC_SDC) --shift-sdc $(LEVELS_FLAT_SHIFT_SDC) \
		--out $(LEVELS_BUILD)/flat_timing_stock_icg > $(LEVELS_BUILD)/flat_timing_stock_icg.log 2>&1; then \
		echo "the flat timing check passed with the registers behind clock gates unclocked in shift"; exit 1; fi
	@grep 'unconstrained endpoints in shift' $(LEVELS_BUILD)/flat_timing_stock_icg.log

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
	@if $(LEVELS_RUN) scripts/clock_tree.sh $(LEVELS_NETLISTS) --sdc tests/cases/clock_tree_late_port.sdc \
		--out $(LEVELS_BUILD)/clock_tree_bad; then \
		echo "the clock tree check passed a clock 700 ps late at the port"; exit 1; fi
	@rm -rf $(TREE_NO_FF) && mkdir -p $(TREE_NO_FF)/platforms/asap7/lib/NLDM
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*; do \
		case $$lib in *_FF_*) ;; *) ln -s $$lib $(TREE_NO_FF)/platforms/asap7/lib/NLDM/ ;; esac; done
	@if FLOW_HOME=$(abspath $(TREE_NO_FF)) $(LEVELS_RUN) scripts/clock_tree.sh $(LEVELS_NETLISTS) \
		--out $(TREE_NO_FF)/out > $(TREE_NO_FF)/check.log; then \
		echo "the clock tree check passed without FF Liberty"; exit 1; fi
	@grep 'Liberty at FF' $(TREE_NO_FF)/check.log

# TARGETS
targets:
	scripts/targets.py $(LEVELS_INPUTS) --out $(LEVELS_BUILD)/targets

targets-bad:
	@if scripts/targets.py --partition $(LEVELS_PARTITION) --top tests/cases/targets_bad_top.def \
		--out $(LEVELS_BUILD)/targets_bad; then \
		echo "the targets check passed a wide channel, an SLVT top and a signal on M8"; exit 1; fi

# FLAT IR
flat-ir:
	ROUTER="$(PNR)" scripts/flat_ir.py $(LEVELS_INPUTS) --bumps $(LEVELS_BUMPS) $(LEVELS_IR_RUNS) \
		--out $(LEVELS_BUILD)/flat_ir

# The first bad case takes the planned power, which is more than any sign-off run's, so that it
# fails on the bumps alone; the second gives no sign-off power at all, which must fail before
# any analysis.
flat-ir-bad:
	@mkdir -p $(LEVELS_BUILD)
	@if ROUTER="$(PNR)" scripts/flat_ir.py $(LEVELS_INPUTS) --bumps tests/cases/flat_ir_two_bumps.txt --estimate \
		--out $(LEVELS_BUILD)/flat_ir_bad > $(LEVELS_BUILD)/flat_ir_bad.log 2>&1; then \
		echo "the flat IR check passed a cluster fed by two bumps"; exit 1; fi
	@grep '^FAIL flat IR: VDD' $(LEVELS_BUILD)/flat_ir_bad.log
	@rm -rf $(LEVELS_BUILD)/flat_ir_no_power && mkdir -p $(LEVELS_BUILD)/flat_ir_no_power/signoff
	@if ROUTER="$(PNR)" scripts/flat_ir.py $(LEVELS_INPUTS) --bumps $(LEVELS_BUMPS) $(LEVELS_IR_RUNS) \
		--signoff $(LEVELS_BUILD)/flat_ir_no_power/signoff --out $(LEVELS_BUILD)/flat_ir_no_power \
		> $(LEVELS_BUILD)/flat_ir_no_power.log 2>&1; then \
		echo "the flat IR check passed without the sign-off runs' power"; exit 1; fi
	@grep '^FAIL flat IR: no sign-off power table' $(LEVELS_BUILD)/flat_ir_no_power.log
