include tools/tools.mk

# Further levels and benches add their own make files here.
-include flow/*.mk

.DEFAULT_GOAL := partition
.PHONY: FORCE partition synth-partition floorplan-partition place-partition cts-partition \
	route-partition final-partition gds-partition views-partition pictures-partition \
	check-partition check-partition-bad clean-partition

RTL_DIR ?= rtl

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes, not their dates. Its stamp
# holds the hashes of its inputs and its settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# STAGE HOOKS
# A grade may run further scripts after a stage, each on the database that the stage saved.
# They are empty by default, so that a stage's inputs and stamp stay as they were.
PARTITION_FLOORPLAN_HOOKS ?=
PARTITION_SCAN_STITCH_HOOKS ?=
hooks = $(foreach hook,$(1),$(PARTITION_FLOW) $(call layout,$(hook),$(PARTITION_LOGS)/$(notdir $(basename $(hook))).log) &&) true

# PARTITION
PARTITION := opu_partition
PARTITION_BUILD ?= build/$(PARTITION)
PARTITION_SDC ?= constraints/$(PARTITION).sdc
PARTITION_TOP_ONLY := opu_cluster cmd_sequencer step_unit step_% fp32_iter_% ring_head \
	status_unit bus_slice% reset_pipe
PARTITION_RTL := $(filter-out $(PARTITION_TOP_ONLY:%=$(RTL_DIR)/%.sv),$(wildcard $(RTL_DIR)/*.sv))
PARTITION_NETLIST := $(PARTITION_BUILD)/synth/$(PARTITION).v
PARTITION_STAMPS := $(PARTITION_BUILD)/stamps
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_FLOW := DESIGN=$(PARTITION) BUILD_DIR=$(PARTITION_BUILD) SDC_FILE=$(PARTITION_SDC)

partition: gds-partition views-partition

# SYNTHESIS
$(PARTITION_STAMPS)/synth.sha: $(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) \
		flow/common/platform.tcl FORCE
	$(call stamp,$(SYNTH_VERSION) threads $(THREADS))

$(PARTITION_NETLIST): $(PARTITION_STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(PARTITION),$(PARTITION_SDC),$(@D),$(RTL_DIR)/opu_pkg.sv $(RTL_DIR)/$(PARTITION).sv)

synth-partition: $(PARTITION_NETLIST)

# FLOORPLAN
# Outline, SRAMs, taps, power grid, pins and the scan swap.
$(PARTITION_STAMPS)/floorplan.sha: $(PARTITION_NETLIST) $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/scan_swap.tcl \
		$(addprefix flow/partition/,floorplan.tcl macros.tcl taps.tcl power.tcl pins.tcl) \
		$(PARTITION_FLOORPLAN_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_STAMPS)/floorplan.sha
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_FLOW) $(call layout,flow/partition/floorplan.tcl,$(PARTITION_LOGS)/floorplan.log)
	$(call hooks,$(PARTITION_FLOORPLAN_HOOKS))

floorplan-partition: $(PARTITION_BUILD)/floorplan.odb

# PLACEMENT
# Global placement, scan stitch, repair and detailed placement, each saved.
$(PARTITION_STAMPS)/global_place.sha: $(PARTITION_BUILD)/floorplan.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/partition/global_place.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/global_place.odb: $(PARTITION_STAMPS)/global_place.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/global_place.tcl,$(PARTITION_LOGS)/global_place.log)

$(PARTITION_STAMPS)/scan_stitch.sha: $(PARTITION_BUILD)/global_place.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/scan_stitch.tcl flow/partition/scan_stitch.tcl \
		$(PARTITION_SCAN_STITCH_HOOKS) FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/scan_stitch.odb: $(PARTITION_STAMPS)/scan_stitch.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/scan_stitch.tcl,$(PARTITION_LOGS)/scan_stitch.log)
	$(call hooks,$(PARTITION_SCAN_STITCH_HOOKS))

$(PARTITION_STAMPS)/repair.sha: $(PARTITION_BUILD)/scan_stitch.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/partition/repair.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/repair.odb: $(PARTITION_STAMPS)/repair.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/repair.tcl,$(PARTITION_LOGS)/repair.log)

$(PARTITION_STAMPS)/place.sha: $(PARTITION_BUILD)/repair.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/partition/detail_place.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/place.odb: $(PARTITION_STAMPS)/place.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/detail_place.tcl,$(PARTITION_LOGS)/place.log)

place-partition: $(PARTITION_BUILD)/place.odb

# CLOCK TREE
# Trees of both clocks, the scan chains ordered again by clock leaf, then repair of setup at
# SS and hold at SS and FF against the trees.
$(PARTITION_STAMPS)/cts.sha: $(PARTITION_BUILD)/place.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/cts.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/cts.odb: $(PARTITION_STAMPS)/cts.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/cts.tcl,$(PARTITION_LOGS)/cts.log)

$(PARTITION_STAMPS)/scan_reorder.sha: $(PARTITION_BUILD)/cts.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/scan_reorder.tcl flow/partition/scan_reorder.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/scan_reorder.odb: $(PARTITION_STAMPS)/scan_reorder.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/scan_reorder.tcl,$(PARTITION_LOGS)/scan_reorder.log)

$(PARTITION_STAMPS)/post_cts.sha: $(PARTITION_BUILD)/scan_reorder.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/post_cts.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_BUILD)/post_cts.odb: $(PARTITION_STAMPS)/post_cts.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/post_cts.tcl,$(PARTITION_LOGS)/post_cts.log)

cts-partition: $(PARTITION_BUILD)/post_cts.odb

# ROUTING
# Global route with repair on its wires, then detailed route, which must end with no violation.
# The routing steps run on 8 threads. The session starts on $(THREADS), and the script raises the count.
ROUTE_THREADS := 8
PARTITION_ROUTE_FLOW := $(PARTITION_FLOW) ROUTE_THREADS=$(ROUTE_THREADS)

$(PARTITION_STAMPS)/global_route.sha: $(PARTITION_BUILD)/post_cts.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/global_route.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(ROUTE_THREADS))

$(PARTITION_BUILD)/global_route.odb: $(PARTITION_STAMPS)/global_route.sha
	$(PARTITION_ROUTE_FLOW) $(call layout,flow/partition/global_route.tcl,$(PARTITION_LOGS)/global_route.log)

$(PARTITION_STAMPS)/detail_route.sha: $(PARTITION_BUILD)/global_route.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/detail_route.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(ROUTE_THREADS))

$(PARTITION_BUILD)/detail_route.odb: $(PARTITION_STAMPS)/detail_route.sha
	$(PARTITION_ROUTE_FLOW) $(call layout,flow/partition/detail_route.tcl,$(PARTITION_LOGS)/detail_route.log)

$(PARTITION_BUILD)/detail_route.def: $(PARTITION_BUILD)/detail_route.odb ;

route-partition: $(PARTITION_BUILD)/detail_route.odb

# FINAL DATABASE
# Fillers and supply connections on the routed database, saved with its DEF before any
# extraction. Then the extracted timing at SS and FF, the SPEF, the netlist and the SDC.
PARTITION_FINAL := $(PARTITION_BUILD)/final
PARTITION_VIEWS := $(PARTITION_BUILD)/views

$(PARTITION_STAMPS)/fill.sha: $(PARTITION_BUILD)/detail_route.odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/fill.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(ROUTE_THREADS))

$(PARTITION_FINAL)/$(PARTITION).odb: $(PARTITION_STAMPS)/fill.sha
	$(PARTITION_ROUTE_FLOW) $(call layout,flow/partition/fill.tcl,$(PARTITION_LOGS)/fill.log)

$(PARTITION_FINAL)/$(PARTITION).def: $(PARTITION_FINAL)/$(PARTITION).odb ;

$(PARTITION_STAMPS)/final.sha: $(PARTITION_FINAL)/$(PARTITION).odb $(PARTITION_SDC) \
		flow/common/platform.tcl flow/common/corners.tcl flow/partition/final.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_VIEWS)/$(PARTITION).spef: $(PARTITION_STAMPS)/final.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/final.tcl,$(PARTITION_LOGS)/final.log)

final-partition: $(PARTITION_FINAL)/$(PARTITION).def $(PARTITION_VIEWS)/$(PARTITION).spef

# GDS
# KLayout streams the final DEF with the cells' GDS. The SRAM has no GDS in the platform and is
# drawn from its LEF.
GDS_PYTHON ?= $(PYTHON_EXE)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PARTITION_GDS_INPUTS := --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	--lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(ASAP7_DIR)/lef/fakeram_256x64.lef \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	--abstract $(ASAP7_DIR)/lef/fakeram_256x64.lef

$(PARTITION_STAMPS)/gds.sha: $(PARTITION_FINAL)/$(PARTITION).def flow/common/merge_gds.py FORCE
	$(call stamp,klayout $(shell $(GDS_PYTHON) -c 'import klayout; print(klayout.__version__)') \
		$(PARTITION_GDS_INPUTS))

$(PARTITION_FINAL)/$(PARTITION).gds: $(PARTITION_STAMPS)/gds.sha
	$(GDS_PYTHON) flow/common/merge_gds.py --def $(PARTITION_FINAL)/$(PARTITION).def $(PARTITION_GDS_INPUTS) \
		--out $@ > $(PARTITION_LOGS)/gds.log 2>&1 || { tail -20 $(PARTITION_LOGS)/gds.log; exit 1; }
	@tail -2 $(PARTITION_LOGS)/gds.log

gds-partition: $(PARTITION_FINAL)/$(PARTITION).gds

# VIEWS FOR THE TOP
# From the final database: the abstract, and one timing view a corner, each corner in a
# session of its own, on the final SPEF. final-partition writes the netlist, SDC and SPEF.
PARTITION_CORNERS := SS TT FF

$(PARTITION_STAMPS)/views.sha: $(PARTITION_FINAL)/$(PARTITION).odb $(PARTITION_VIEWS)/$(PARTITION).spef \
		$(PARTITION_SDC) flow/common/platform.tcl flow/common/corners.tcl \
		flow/partition/abstract.tcl flow/partition/timing_view.tcl FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS))

$(PARTITION_VIEWS)/$(PARTITION).lef: $(PARTITION_STAMPS)/views.sha
	$(PARTITION_FLOW) $(call layout,flow/partition/abstract.tcl,$(PARTITION_LOGS)/abstract.log)

$(PARTITION_VIEWS)/$(PARTITION)_%.lib: $(PARTITION_STAMPS)/views.sha
	$(PARTITION_FLOW) VIEW_CORNER=$* \
		$(call layout,flow/partition/timing_view.tcl,$(PARTITION_LOGS)/timing_view_$*.log)

views-partition: final-partition $(PARTITION_VIEWS)/$(PARTITION).lef \
	$(PARTITION_CORNERS:%=$(PARTITION_VIEWS)/$(PARTITION)_%.lib)

# PICTURES
# OpenROAD draws a stage from its DEF, since it cannot read the router's databases.
$(PARTITION_BUILD)/%.png: $(PARTITION_BUILD)/%.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/common/picture.tcl > $(PARTITION_LOGS)/picture_$*.log 2>&1

pictures-partition: $(PARTITION_BUILD)/floorplan.png $(PARTITION_BUILD)/place.png \
	$(PARTITION_BUILD)/detail_route.png

# FLOORPLAN AND SCAN CHECK
# The placed partition against its floorplan and scan targets, and once against a damaged
# copy, which the check must refuse.
check-partition: $(PARTITION_BUILD)/place.odb
	$(PARTITION_FLOW) CHECK_DB=$< $(call layout,flow/check_floorplan.tcl,$(PARTITION_LOGS)/check_floorplan.log)
	@grep -E '^(CHECK|PASS|FAIL|Scan chain|Spare)' $(PARTITION_LOGS)/check_floorplan.log

check-partition-bad: $(PARTITION_BUILD)/place.odb
	$(PARTITION_FLOW) BAD_DB=$(PARTITION_BUILD)/bad/place.odb \
		$(call layout,tests/cases/floorplan_damage.tcl,$(PARTITION_LOGS)/floorplan_damage.log)
	@if $(PARTITION_FLOW) CHECK_DB=$(PARTITION_BUILD)/bad/place.odb \
		$(PNR) flow/check_floorplan.tcl > $(PARTITION_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "the check passed a damaged floorplan"; exit 1; fi
	@grep -E '^(CHECK|PASS|FAIL|Scan chain)' $(PARTITION_LOGS)/check_floorplan_bad.log

clean-partition:
	rm -rf $(PARTITION_BUILD)
