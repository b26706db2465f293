# CLUSTER
.PHONY: port-report-cluster cluster synth-cluster floorplan-cluster place-cluster cts-cluster route-cluster \
	final-cluster gds-cluster views-cluster clock-tree-cluster pictures-cluster ir-cluster \
	ir-partition clean-cluster

CLUSTER := opu_cluster
CLUSTER_BUILD ?= build/$(CLUSTER)
CLUSTER_SDC ?= constraints/$(CLUSTER).sdc
CLUSTER_FLOORPLAN_HOOKS ?=
CLUSTER_PLACE_HOOKS ?=
CLUSTER_CTS_HOOKS ?=
CLUSTER_DETAIL_ROUTE_HOOKS ?=
CLUSTER_STAMPS := $(CLUSTER_BUILD)/stamps
CLUSTER_LOGS := $(CLUSTER_BUILD)/logs
CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/synth/$(CLUSTER).v
CLUSTER_RTL ?= $(wildcard $(or $(RTL_DIR),rtl)/*.sv)

CLUSTER_PARTITION_BUILD ?= build/opu_partition
CLUSTER_PARTITION_LEF ?= $(CLUSTER_PARTITION_BUILD)/views/opu_partition.lef
CLUSTER_PARTITION_LIB_SS ?= $(CLUSTER_PARTITION_BUILD)/views/opu_partition_SS.lib
CLUSTER_PARTITION_LIB_TT ?= $(CLUSTER_PARTITION_BUILD)/views/opu_partition_TT.lib
CLUSTER_PARTITION_LIB_FF ?= $(CLUSTER_PARTITION_BUILD)/views/opu_partition_FF.lib
CLUSTER_PARTITION_GDS ?= $(CLUSTER_PARTITION_BUILD)/final/opu_partition.gds

CLUSTER_FLOW := CLUSTER_OUT=$(CLUSTER_BUILD) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
	CLUSTER_SDC=$(CLUSTER_SDC) PARTITION_LEF=$(CLUSTER_PARTITION_LEF) \
	PARTITION_LIB_SS=$(CLUSTER_PARTITION_LIB_SS) THREADS=$(THREADS)

cluster: gds-cluster views-cluster pictures-cluster ir-cluster ir-partition

# SYNTHESIS
# The partitions are black boxes, known by their views.
$(CLUSTER_STAMPS)/synth.sha: $(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl \
		$(CLUSTER_PARTITION_LEF) $(CLUSTER_PARTITION_LIB_SS) FORCE
	$(call stamp,$(SYNTH_VERSION) threads $(THREADS))

$(CLUSTER_BUILD)/synth/$(CLUSTER).v: $(CLUSTER_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_MACRO_LIBS=$(CLUSTER_PARTITION_LIB_SS) SYNTH_MACRO_LEFS=$(CLUSTER_PARTITION_LEF) \
		SYNTH_BLACKBOXES=opu_partition SYNTH_ALLOW_CELLS='DFFASRHQNx1_*' \
		$(call synthesize,$(CLUSTER),$(CLUSTER_SDC),$(@D),$(RTL_DIR)/opu_pkg.sv $(RTL_DIR)/$(CLUSTER).sv)

synth-cluster: $(CLUSTER_NETLIST)

# FLOORPLAN
# Die from the partition outline, partitions, pins, regions, taps, power grid and bumps.
CLUSTER_FLOORPLAN_SCRIPTS := $(addprefix flow/cluster/,design.tcl floorplan.tcl partitions.tcl \
	pins.tcl regions.tcl taps.tcl pdn.tcl bumps.tcl)

$(CLUSTER_STAMPS)/floorplan.sha: $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(CLUSTER_PARTITION_LEF) \
		$(CLUSTER_PARTITION_LIB_SS) flow/common/platform.tcl $(CLUSTER_FLOORPLAN_SCRIPTS) \
		$(CLUSTER_FLOORPLAN_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(CLUSTER_BUILD)/1_floorplan.odb: $(CLUSTER_STAMPS)/floorplan.sha
	@mkdir -p $(CLUSTER_LOGS)
	$(CLUSTER_FLOW) $(call layout,flow/cluster/floorplan.tcl,$(CLUSTER_LOGS)/floorplan.log)
	$(foreach hook,$(CLUSTER_FLOORPLAN_HOOKS),$(CLUSTER_FLOW) \
		$(call layout,$(hook),$(CLUSTER_LOGS)/$(notdir $(basename $(hook))).log) &&) true

floorplan-cluster: $(CLUSTER_BUILD)/1_floorplan.odb

# PLACEMENT
# Global placement, port buffers, repair and detailed placement, each saved.
$(CLUSTER_STAMPS)/place.sha: $(CLUSTER_BUILD)/1_floorplan.odb $(CLUSTER_SDC) \
		$(CLUSTER_PARTITION_LIB_SS) flow/common/platform.tcl flow/cluster/design.tcl \
		flow/cluster/place.tcl flow/cluster/join_regions.tcl $(CLUSTER_PLACE_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(CLUSTER_BUILD)/2_place.odb: $(CLUSTER_STAMPS)/place.sha
	$(CLUSTER_FLOW) $(call layout,flow/cluster/place.tcl,$(CLUSTER_LOGS)/place.log)
	$(foreach hook,$(CLUSTER_PLACE_HOOKS),$(CLUSTER_FLOW) \
		$(call layout,$(hook),$(CLUSTER_LOGS)/$(notdir $(basename $(hook))).log) &&) true
	@head -3 $(CLUSTER_BUILD)/reports/2_place_setup.txt

place-cluster: $(CLUSTER_BUILD)/2_place.odb

# CLOCK TREE
# The trees of both clocks, then repair of setup at SS and hold at SS and FF against them.
# From here on a stage opens both corners, each with its own partition view.
CLUSTER_STAGE_FLOW := $(CLUSTER_FLOW) PARTITION_LIB_FF=$(CLUSTER_PARTITION_LIB_FF) \
	BUILD_DIR=$(CLUSTER_BUILD)
CLUSTER_STAGE_INPUTS := $(CLUSTER_SDC) $(CLUSTER_PARTITION_LIB_SS) $(CLUSTER_PARTITION_LIB_FF) \
	flow/common/platform.tcl flow/common/corners.tcl flow/cluster/corners.tcl \
	flow/cluster/join_regions.tcl

# A grade may set its strip and spine taps later than the partitions' mean (ps).
CLUSTER_TAP_LAG ?=
CLUSTER_CTS_SETTINGS := $(if $(CLUSTER_TAP_LAG),TAP_LAG=$(CLUSTER_TAP_LAG))

$(CLUSTER_STAMPS)/cts.sha: $(CLUSTER_BUILD)/2_place.odb $(CLUSTER_STAGE_INPUTS) flow/cluster/cts.tcl \
		$(CLUSTER_CTS_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS) $(CLUSTER_CTS_SETTINGS))

$(CLUSTER_BUILD)/3_cts.odb: $(CLUSTER_STAMPS)/cts.sha
	$(CLUSTER_STAGE_FLOW) $(CLUSTER_CTS_SETTINGS) $(call layout,flow/cluster/cts.tcl,$(CLUSTER_LOGS)/cts.log)
	$(foreach hook,$(CLUSTER_CTS_HOOKS),$(CLUSTER_STAGE_FLOW) \
		$(call layout,$(hook),$(CLUSTER_LOGS)/$(notdir $(basename $(hook))).log) &&) true
	@cat $(CLUSTER_BUILD)/reports/3_cts_figures.txt

$(CLUSTER_STAMPS)/post_cts.sha: $(CLUSTER_BUILD)/3_cts.odb $(CLUSTER_STAGE_INPUTS) \
		flow/cluster/post_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(CLUSTER_BUILD)/4_post_cts.odb: $(CLUSTER_STAMPS)/post_cts.sha
	$(CLUSTER_STAGE_FLOW) $(call layout,flow/cluster/post_cts.tcl,$(CLUSTER_LOGS)/post_cts.log)
	@cat $(CLUSTER_BUILD)/reports/4_post_cts_figures.txt

cts-cluster: $(CLUSTER_BUILD)/4_post_cts.odb

# ROUTING
# Global route with repair on its wires, then detailed route, which must end with no violation.
# The routing steps run on $(ROUTE_THREADS) threads, raised by the script from the session's.
CLUSTER_ROUTE_THREADS := 8
CLUSTER_ROUTE_FLOW := $(CLUSTER_STAGE_FLOW) ROUTE_THREADS=$(CLUSTER_ROUTE_THREADS)

$(CLUSTER_STAMPS)/global_route.sha: $(CLUSTER_BUILD)/4_post_cts.odb $(CLUSTER_STAGE_INPUTS) \
		flow/cluster/global_route.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(CLUSTER_ROUTE_THREADS))

$(CLUSTER_BUILD)/5_global_route.odb: $(CLUSTER_STAMPS)/global_route.sha
	$(CLUSTER_ROUTE_FLOW) $(call layout,flow/cluster/global_route.tcl,$(CLUSTER_LOGS)/global_route.log)
	@cat $(CLUSTER_BUILD)/reports/5_global_route_figures.txt

$(CLUSTER_STAMPS)/detail_route.sha: $(CLUSTER_BUILD)/5_global_route.odb $(CLUSTER_STAGE_INPUTS) \
		flow/cluster/detail_route.tcl $(CLUSTER_DETAIL_ROUTE_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(CLUSTER_ROUTE_THREADS))

$(CLUSTER_BUILD)/6_detail_route.odb: $(CLUSTER_STAMPS)/detail_route.sha
	$(CLUSTER_ROUTE_FLOW) $(call layout,flow/cluster/detail_route.tcl,$(CLUSTER_LOGS)/detail_route.log)
	$(foreach hook,$(CLUSTER_DETAIL_ROUTE_HOOKS),$(CLUSTER_ROUTE_FLOW) \
		$(call layout,$(hook),$(CLUSTER_LOGS)/$(notdir $(basename $(hook))).log) &&) true
	@cat $(CLUSTER_BUILD)/reports/6_detail_route_figures.txt

route-cluster: $(CLUSTER_BUILD)/6_detail_route.odb

# FINAL DATABASE
# Fillers and supply connections on the routed database, saved with its DEF before any
# extraction. Then the extracted timing at SS and FF, the SPEF, the netlist and the SDC.
CLUSTER_FINAL := $(CLUSTER_BUILD)/final
CLUSTER_VIEWS := $(CLUSTER_BUILD)/views

$(CLUSTER_STAMPS)/fill.sha: $(CLUSTER_BUILD)/6_detail_route.odb $(CLUSTER_STAGE_INPUTS) \
		flow/cluster/fill.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(CLUSTER_ROUTE_THREADS))

$(CLUSTER_FINAL)/$(CLUSTER).odb: $(CLUSTER_STAMPS)/fill.sha
	$(CLUSTER_ROUTE_FLOW) $(call layout,flow/cluster/fill.tcl,$(CLUSTER_LOGS)/fill.log)
	@cat $(CLUSTER_BUILD)/reports/7_fill_figures.txt

$(CLUSTER_FINAL)/$(CLUSTER).def: $(CLUSTER_FINAL)/$(CLUSTER).odb ;

$(CLUSTER_STAMPS)/final.sha: $(CLUSTER_FINAL)/$(CLUSTER).odb $(CLUSTER_STAGE_INPUTS) \
		flow/cluster/final.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(CLUSTER_VIEWS)/$(CLUSTER).spef: $(CLUSTER_STAMPS)/final.sha
	$(CLUSTER_STAGE_FLOW) $(call layout,flow/cluster/final.tcl,$(CLUSTER_LOGS)/final.log)
	@cat $(CLUSTER_BUILD)/reports/final_figures.txt

final-cluster: $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_VIEWS)/$(CLUSTER).spef

# GDS
# KLayout streams the final DEF with the cells' GDS and the partition's own, in which its SRAMs
# are already drawn, so the top needs no abstract.
CLUSTER_GDS_INPUTS = --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	--lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(CLUSTER_PARTITION_LEF) \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	--gds $(CLUSTER_PARTITION_GDS)

$(CLUSTER_STAMPS)/gds.sha: $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_PARTITION_LEF) $(CLUSTER_PARTITION_GDS) \
		flow/common/merge_gds.py FORCE
	$(call stamp,klayout $(shell $(GDS_PYTHON) -c 'import klayout; print(klayout.__version__)') \
		$(CLUSTER_GDS_INPUTS))

$(CLUSTER_FINAL)/$(CLUSTER).gds: $(CLUSTER_STAMPS)/gds.sha
	$(GDS_PYTHON) flow/common/merge_gds.py --def $(CLUSTER_FINAL)/$(CLUSTER).def $(CLUSTER_GDS_INPUTS) \
		--out $@ > $(CLUSTER_LOGS)/gds.log 2>&1 || { tail -20 $(CLUSTER_LOGS)/gds.log; exit 1; }
	@tail -2 $(CLUSTER_LOGS)/gds.log

gds-cluster: $(CLUSTER_FINAL)/$(CLUSTER).gds

# VIEWS FOR THE LEVEL ABOVE
# From the final database: the abstract with its pins in port order, and one timing view a
# corner, each in a session of its own, on the final SPEF. final-cluster writes the netlist,
# SDC and SPEF.
CLUSTER_CORNERS := SS TT FF

$(CLUSTER_STAMPS)/views.sha: $(CLUSTER_FINAL)/$(CLUSTER).odb $(CLUSTER_VIEWS)/$(CLUSTER).spef \
		$(CLUSTER_SDC) $(CLUSTER_NETLIST) $(CLUSTER_PARTITION_LIB_SS) $(CLUSTER_PARTITION_LIB_TT) \
		$(CLUSTER_PARTITION_LIB_FF) flow/common/platform.tcl flow/common/corners.tcl \
		flow/cluster/abstract.tcl flow/cluster/order_pins.py flow/cluster/timing_view.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(CLUSTER_VIEWS)/$(CLUSTER).lef: $(CLUSTER_STAMPS)/views.sha
	$(CLUSTER_FLOW) $(call layout,flow/cluster/abstract.tcl,$(CLUSTER_LOGS)/abstract.log)
	python3 flow/cluster/order_pins.py --lef $(CLUSTER_VIEWS)/$(CLUSTER).unordered.lef \
		--netlist $(CLUSTER_NETLIST) --module $(CLUSTER) --out $@
	@rm -f $(CLUSTER_VIEWS)/$(CLUSTER).unordered.lef

$(CLUSTER_VIEWS)/$(CLUSTER)_%.lib: $(CLUSTER_STAMPS)/views.sha
	$(CLUSTER_FLOW) VIEW_CORNER=$* PARTITION_LIB_$*=$(CLUSTER_PARTITION_LIB_$*) \
		$(call layout,flow/cluster/timing_view.tcl,$(CLUSTER_LOGS)/timing_view_$*.log)

views-cluster: final-cluster $(CLUSTER_VIEWS)/$(CLUSTER).lef \
	$(CLUSTER_CORNERS:%=$(CLUSTER_VIEWS)/$(CLUSTER)_%.lib)

# FLAT CLOCK TREE
# core_clk from the cluster port to every flop, the partitions' own trees included, at SS on
# each stage from the tree on. A stage's parasitics are estimated from its placement, or
# extracted once it is routed; the final layout takes the views' SPEF.
CLUSTER_TREE_STAGES := 3_cts 4_post_cts 5_global_route 6_detail_route

$(CLUSTER_BUILD)/clock_tree/%/figures.txt: $(CLUSTER_BUILD)/%.odb scripts/clock_tree.sh scripts/clock_tree.tcl
	ROUTER="$(PNR)" scripts/clock_tree.sh --top $(CLUSTER_BUILD)/$*.def --top-spef none \
		--partition $(CLUSTER_PARTITION_BUILD)/views/opu_partition.v \
		--partition-spef $(CLUSTER_PARTITION_BUILD)/views/opu_partition.spef --out $(@D) || { rm -f $@; exit 1; }

$(CLUSTER_BUILD)/clock_tree/final/figures.txt: $(CLUSTER_VIEWS)/$(CLUSTER).spef scripts/clock_tree.sh \
		scripts/clock_tree.tcl
	ROUTER="$(PNR)" scripts/clock_tree.sh --top $(CLUSTER_FINAL)/$(CLUSTER).def \
		--top-spef $(CLUSTER_VIEWS)/$(CLUSTER).spef --partition $(CLUSTER_PARTITION_BUILD)/views/opu_partition.v \
		--partition-spef $(CLUSTER_PARTITION_BUILD)/views/opu_partition.spef --out $(@D) || { rm -f $@; exit 1; }

clock-tree-cluster: $(wildcard $(CLUSTER_TREE_STAGES:%=$(CLUSTER_BUILD)/%.odb))
	@for stage in $(CLUSTER_TREE_STAGES) final; do \
		[ -f $(CLUSTER_BUILD)/$$stage.odb ] || [ $$stage = final -a -f $(CLUSTER_VIEWS)/$(CLUSTER).spef ] || continue; \
		$(MAKE) --no-print-directory $(CLUSTER_BUILD)/clock_tree/$$stage/figures.txt || exit 1; \
		printf '%s: ' $$stage; grep 'clock tree:' $(CLUSTER_BUILD)/clock_tree/$$stage/figures.txt; \
	done

# PICTURES
# OpenROAD draws a stage from its DEF, since it cannot read the router's databases.
$(CLUSTER_BUILD)/%.png: $(CLUSTER_BUILD)/%.odb flow/cluster/image.tcl
	IMAGE_DEF=$(CLUSTER_BUILD)/$*.def IMAGE_FILE=$(abspath $@) \
		PARTITION_LEF=$(CLUSTER_PARTITION_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/cluster/image.tcl \
		> $(CLUSTER_LOGS)/picture_$(subst /,_,$*).log 2>&1

pictures-cluster: $(CLUSTER_BUILD)/1_floorplan.png $(CLUSTER_BUILD)/2_place.png \
	$(CLUSTER_BUILD)/3_cts.png $(CLUSTER_BUILD)/6_detail_route.png $(CLUSTER_FINAL)/$(CLUSTER).png

# STATIC IR
# The floorplan's grids with the planned current, at 1.0 and 1.25 times: the top fed from its
# bumps with each partition drawing at its M6 pins, and the partition alone fed from its pins.
CLUSTER_IR_SCALES := 1.00 1.25

$(CLUSTER_BUILD)/ir/%/summary.txt: $(CLUSTER_BUILD)/2_place.odb flow/ir/cluster.tcl
	@mkdir -p $(@D)
	IR_OUT=$(@D) IR_DEF=$(CLUSTER_BUILD)/2_place.def IR_SCALE=$* BUMPS=$(CLUSTER_BUILD)/bumps.txt \
		PARTITION_LEF=$(CLUSTER_PARTITION_LEF) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/ir/cluster.tcl > $(@D)/ir.log 2>&1 \
		|| { tail -20 $(@D)/ir.log; exit 1; }
	@cat $@

$(CLUSTER_BUILD)/ir_partition/%/summary.txt: $(CLUSTER_PARTITION_BUILD)/place.odb flow/ir/partition.tcl
	@mkdir -p $(@D)
	IR_OUT=$(@D) IR_DEF=$(CLUSTER_PARTITION_BUILD)/place.def IR_SCALE=$* THREADS=$(THREADS) \
		QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/ir/partition.tcl > $(@D)/ir.log 2>&1 \
		|| { tail -20 $(@D)/ir.log; exit 1; }
	@cat $@

ir-cluster: $(CLUSTER_IR_SCALES:%=$(CLUSTER_BUILD)/ir/%/summary.txt)

ir-partition: $(CLUSTER_IR_SCALES:%=$(CLUSTER_BUILD)/ir_partition/%/summary.txt)

clean-cluster:
	rm -rf $(CLUSTER_BUILD)

# PORT REPORT
# Worst slack of each port group and the port registers' offsets from the mean, one corner a
# session with the partitions' views. A report, read by no check.
CLUSTER_REPORT_DB ?= $(CLUSTER_FINAL)/$(CLUSTER).odb
CLUSTER_REPORT_SPEF ?= $(CLUSTER_VIEWS)/$(CLUSTER).spef

port-report-cluster:
	@mkdir -p $(CLUSTER_BUILD)/reports
	@for corner in SS TT FF; do \
		REPORT_CORNER=$$corner REPORT_DB=$(CLUSTER_REPORT_DB) REPORT_SPEF=$(CLUSTER_REPORT_SPEF) \
		REPORT_FILE=$(CLUSTER_BUILD)/reports/ports_$$corner.txt CLUSTER_SDC=$(CLUSTER_SDC) \
		PARTITION_LIB_SS=$(CLUSTER_PARTITION_LIB_SS) PARTITION_LIB_TT=$(CLUSTER_PARTITION_LIB_TT) \
		PARTITION_LIB_FF=$(CLUSTER_PARTITION_LIB_FF) \
		$(PNR) flow/cluster/port_report.tcl > $(CLUSTER_BUILD)/logs/port_report_$$corner.log 2>&1 \
		|| { tail -20 $(CLUSTER_BUILD)/logs/port_report_$$corner.log; exit 1; }; \
		cat $(CLUSTER_BUILD)/reports/ports_$$corner.txt; \
	done
