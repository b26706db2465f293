# HAND-OFF
.PHONY: handoff handoff-1.0 handoff-1.1 handoff-2.0 handoff-collect lef-pins lef-pins-bad \
	view-timing

HANDOFF_OUT ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_INTERFACE := doc/interface.rst
HANDOFF_PARTITION = $(CLUSTER_PARTITION_BUILD)
HANDOFF_CLUSTER_VIEWS = $(CLUSTER_BUILD)/views
HANDOFF_CLUSTER_LEF = $(HANDOFF_CLUSTER_VIEWS)/$(CLUSTER).lef
HANDOFF_CLUSTER_SDCS ?= constraints/opu_cluster.sdc constraints/opu_cluster_shift.sdc
HANDOFF_PARTITION_SDC ?= constraints/opu_partition.sdc
HANDOFF_SPARES ?=

# This file is read before the partition's variables are set, so the paths above are expanded
# in the recipes and the rule below names the stages by their make targets.
# make handoff gathers both grades, each in its own folder: release 1.1 from the ECO's layouts
# and release 2.0 from its own. handoff-1.0 gathers the 1.0 layouts.
handoff: handoff-1.1 handoff-2.0

handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/1.1 \
		CLUSTER_BUILD=build/opu_cluster_eco CLUSTER_PARTITION_BUILD=build/opu_partition_eco

handoff-2.0: speed
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/2.0 \
		CLUSTER_BUILD=build/opu_cluster_1ghz CLUSTER_PARTITION_BUILD=build/opu_partition_1ghz \
		HANDOFF_CLUSTER_SDCS="constraints/opu_cluster_1ghz.sdc constraints/opu_cluster_1ghz_shift.sdc" \
		HANDOFF_PARTITION_SDC=constraints/opu_partition_1ghz.sdc HANDOFF_SPARES="$(SPEED_SPARES)"

handoff-1.0: gds-cluster views-cluster gds-partition views-partition
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff-1.0

# $(call handoff_level,build_dir,design,sdc files): the final GDS and the views of one level.
handoff_level = rm -rf $(HANDOFF_OUT)/$(2) && mkdir -p $(HANDOFF_OUT)/$(2) && \
	cp $(1)/final/$(2).gds $(1)/views/$(2).lef $(1)/views/$(2)_SS.lib $(1)/views/$(2)_TT.lib \
		$(1)/views/$(2)_FF.lib $(1)/views/$(2).v $(1)/views/$(2).spef $(3) $(HANDOFF_OUT)/$(2)/

# The cluster has a constraint file for each mode. The partition's one file takes the mode
# from SIGNOFF_MODE (func or shift).
handoff-collect: lef-pins view-timing
	$(call handoff_level,$(CLUSTER_BUILD),$(CLUSTER),$(HANDOFF_CLUSTER_SDCS))
	$(call handoff_level,$(HANDOFF_PARTITION),$(PARTITION),$(HANDOFF_PARTITION_SDC))
	$(foreach level,$(HANDOFF_SPARES),python3 scripts/spare_list.py --def $(word 2,$(subst :, ,$(level))) \
		--expect $(word 3,$(subst :, ,$(level))) --out $(HANDOFF_OUT)/$(word 1,$(subst :, ,$(level)))/spare_cells.csv &&) true
	cd $(HANDOFF_OUT) && find $(CLUSTER) $(PARTITION) view_timing.rst -type f | LC_ALL=C sort \
		| xargs sha256sum > manifest.sha256
	@echo "$$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in $(HANDOFF_OUT), hashes in manifest.sha256"

# LEF PINS
# The cluster's abstract against the interface document's port table and the floorplan's edges
# and layers.
LEF_PINS_LEF ?= $(HANDOFF_CLUSTER_LEF)
LEF_PINS = python3 scripts/lef_pins.py --ports $(HANDOFF_INTERFACE)

lef-pins:
	$(LEF_PINS) --lef $(LEF_PINS_LEF)

# The check must refuse a copy with two pins exchanged and one with a north pin moved south, each
# on the rule that the copy breaks and that the built LEF keeps.
LEF_PINS_SWAP := fill0_valid fill0_ready
LEF_PINS_MOVE := fill2_valid

lef-pins-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/handoff_lef_damage.py $(LEF_PINS_LEF) $(HANDOFF_CHECKS)/swapped.lef --swap $(LEF_PINS_SWAP)
	python3 tests/cases/handoff_lef_damage.py $(LEF_PINS_LEF) $(HANDOFF_CHECKS)/moved.lef --move $(LEF_PINS_MOVE)
	@$(LEF_PINS) --lef $(LEF_PINS_LEF) > $(HANDOFF_CHECKS)/built.log 2>&1 || true
	@for case in swapped:order moved:edge; do \
		name=$${case%%:*}; rule=$${case##*:}; \
		if ! grep -q "^$$rule: PASS" $(HANDOFF_CHECKS)/built.log; then \
			echo "the built LEF does not pass the $$rule rule, so the $$name copy proves nothing"; exit 1; fi; \
		if $(LEF_PINS) --lef $(HANDOFF_CHECKS)/$$name.lef > $(HANDOFF_CHECKS)/$$name.log 2>&1; then \
			echo "the pin check passed the $$name copy"; exit 1; fi; \
		if ! grep -q "^$$rule: FAIL" $(HANDOFF_CHECKS)/$$name.log; then \
			cat $(HANDOFF_CHECKS)/$$name.log; echo "the pin check refused the $$name copy, but not on $$rule"; exit 1; fi; \
		echo "$(HANDOFF_CHECKS)/$$name.lef refused:"; grep -A2 "^$$rule: FAIL" $(HANDOFF_CHECKS)/$$name.log; \
	done

# VIEW TIMING
# Setup, hold and clock to output of the cluster's port groups at SS and FF, at the driver and
# load that the views leave to the level above.
VIEW_TIMING_CORNERS := SS FF
VIEW_TIMING_DRIVER_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz

view-timing:
	python3 scripts/view_timing.py --sdc $(firstword $(HANDOFF_CLUSTER_SDCS)) --out $(HANDOFF_OUT)/view_timing.rst \
		$(foreach corner,$(VIEW_TIMING_CORNERS),--lib $(corner)=$(HANDOFF_CLUSTER_VIEWS)/$(CLUSTER)_$(corner).lib \
		--driver-lib $(corner)=$(call VIEW_TIMING_DRIVER_LIB,$(corner)))
