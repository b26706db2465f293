# HAND-OFF
.PHONY: handoff handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-collect lef-pins lef-pins-bad \
	view-timing handoff-sdc handoff-sdc-bad

HANDOFF_OUT ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_INTERFACE := doc/interface.rst
HANDOFF_PARTITION = $(CLUSTER_PARTITION_BUILD)
HANDOFF_CLUSTER_VIEWS = $(CLUSTER_BUILD)/views
HANDOFF_CLUSTER_LEF = $(HANDOFF_CLUSTER_VIEWS)/$(CLUSTER).lef
HANDOFF_CLUSTER_SDCS ?= constraints/opu_cluster.sdc constraints/opu_cluster_shift.sdc
HANDOFF_PARTITION_SDC ?= constraints/opu_partition.sdc
HANDOFF_SPARES ?=
HANDOFF_CHANGES ?=
HANDOFF_RELEASE ?=
HANDOFF_SDC_BUILD ?= build/handoff_sdc/$(notdir $(HANDOFF_OUT))

# This file is read before the partition's variables are set, so the paths above are expanded
# in the recipes and the rule below names the stages by their make targets.
# make handoff gathers the two products, releases 1.2 and 2.2, each in its own folder
# (handoff-1.2 and handoff-2.2 are in the releases' make file). handoff-1.1, handoff-2.0,
# handoff-2.1 and handoff-1.0 gather the earlier grades alone.
handoff: handoff-1.2 handoff-2.2

handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/1.1 \
		CLUSTER_BUILD=build/opu_cluster_eco CLUSTER_PARTITION_BUILD=build/opu_partition_eco

handoff-2.0: speed
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/2.0 \
		CLUSTER_BUILD=build/opu_cluster_1ghz CLUSTER_PARTITION_BUILD=build/opu_partition_1ghz \
		HANDOFF_CLUSTER_SDCS="constraints/opu_cluster_1ghz.sdc constraints/opu_cluster_1ghz_shift.sdc" \
		HANDOFF_PARTITION_SDC=constraints/opu_partition_1ghz.sdc HANDOFF_SPARES="$(SPEED_SPARES)"

# Release 2.1 is the metal-only revision of the 2.0 top, around the 2.0 partition and under the
# 2.0 constraints. Its spare list marks the spares that 2.1 uses, and its change list gives the
# edited pins and the nets routed again with their layers.
HANDOFF_2.1_CLUSTER ?= build/opu_cluster_metal
HANDOFF_2.1_SPARES = opu_cluster:$(HANDOFF_2.1_CLUSTER)/final/opu_cluster.def:242:$(HANDOFF_2.1_CLUSTER)/eco/changes.json \
	opu_partition:build/opu_partition_1ghz/final/opu_partition.def:297

handoff-2.1: metal
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff/2.1 HANDOFF_RELEASE=2.1 \
		CLUSTER_BUILD=$(HANDOFF_2.1_CLUSTER) CLUSTER_PARTITION_BUILD=build/opu_partition_1ghz \
		HANDOFF_CLUSTER_SDCS="constraints/opu_cluster_1ghz.sdc constraints/opu_cluster_1ghz_shift.sdc" \
		HANDOFF_PARTITION_SDC=constraints/opu_partition_1ghz.sdc HANDOFF_SPARES="$(HANDOFF_2.1_SPARES)" \
		HANDOFF_CHANGES="python3 scripts/metal_changes.py --changes $(HANDOFF_2.1_CLUSTER)/eco/changes.json \
		--route-report $(HANDOFF_2.1_CLUSTER)/eco/route/report.txt --start-def build/opu_cluster_1ghz/final/opu_cluster.def \
		--out build/handoff/2.1/opu_cluster/changes.csv"

handoff-1.0: gds-cluster views-cluster gds-partition views-partition
	$(MAKE) --no-print-directory handoff-collect HANDOFF_OUT=build/handoff-1.0

# $(call handoff_level,build_dir,design): the final GDS and the views of one level.
handoff_level = rm -rf $(HANDOFF_OUT)/$(2) && mkdir -p $(HANDOFF_OUT)/$(2) && \
	cp $(1)/final/$(2).gds $(1)/views/$(2).lef $(1)/views/$(2)_SS.lib $(1)/views/$(2)_TT.lib \
		$(1)/views/$(2)_FF.lib $(1)/views/$(2).v $(1)/views/$(2).spef $(HANDOFF_OUT)/$(2)/

# The project's constraints stay out of the hand-off, since they find the port budgets'
# reference register at run time with a file that only sign-off has. handoff-sdc writes one SDC
# for each mode and corner in their place.
handoff-collect: lef-pins view-timing
	$(call handoff_level,$(CLUSTER_BUILD),$(CLUSTER))
	$(call handoff_level,$(HANDOFF_PARTITION),$(PARTITION))
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-bad
	$(foreach level,$(HANDOFF_SPARES),python3 scripts/spare_list.py --def $(word 2,$(subst :, ,$(level))) \
		--expect $(word 3,$(subst :, ,$(level))) --out $(HANDOFF_OUT)/$(word 1,$(subst :, ,$(level)))/spare_cells.csv \
		$(if $(word 4,$(subst :, ,$(level))),--used $(word 4,$(subst :, ,$(level))) --release $(HANDOFF_RELEASE)) &&) true
	$(HANDOFF_CHANGES)
	cd $(HANDOFF_OUT) && find $(CLUSTER) $(PARTITION) view_timing.rst -type f | LC_ALL=C sort \
		| xargs sha256sum > manifest.sha256
	@echo "$$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in $(HANDOFF_OUT), hashes in manifest.sha256"

# HAND-OFF SDC
# Each SDC names the reference register that the project's constraints find at its corner, in
# one timing session a mode and corner on the hand-off's netlist, SPEF and partition view. The
# check then reads each SDC with only the hand-off folder and the kit's libraries, and its port
# slacks must equal those of the project's constraints. The cluster's files are given in the
# order func, shift. The partition's one file takes the mode from SIGNOFF_MODE (func or shift).
HANDOFF_SDC = python3 scripts/handoff_sdc.py
HANDOFF_SDC_LEVELS = --top-sdc func=$(word 1,$(HANDOFF_CLUSTER_SDCS)) \
	--top-sdc shift=$(word 2,$(HANDOFF_CLUSTER_SDCS)) --partition-sdc $(HANDOFF_PARTITION_SDC)

handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_BUILD)
	$(HANDOFF_SDC) write --handoff $(HANDOFF_OUT) --scratch $(HANDOFF_SDC_BUILD) $(HANDOFF_SDC_LEVELS) --jobs $(THREADS)
	$(HANDOFF_SDC) check --handoff $(HANDOFF_OUT) --scratch $(HANDOFF_SDC_BUILD) --jobs $(THREADS) \
		> $(HANDOFF_SDC_BUILD)/check.txt || { cat $(HANDOFF_SDC_BUILD)/check.txt; exit 1; }
	@cat $(HANDOFF_SDC_BUILD)/check.txt

# The check must refuse a copy that sources the sign-off helper again, and a copy that counts
# from another corner's reference register; each copy lies in a folder that links the rest of
# the hand-off. The copies are made from an SDC that the check passed.
HANDOFF_SDC_DAMAGED := opu_cluster_func_FF
HANDOFF_SDC_DONORS := opu_cluster_func_SS opu_cluster_func_TT
HANDOFF_SDC_DAMAGE = python3 tests/cases/handoff_sdc_damage.py --handoff $(HANDOFF_OUT) --sdc $(HANDOFF_SDC_DAMAGED)

handoff-sdc-bad:
	@if ! grep -q "^$(HANDOFF_SDC_DAMAGED)\.sdc .* PASS$$" $(HANDOFF_SDC_BUILD)/check.txt; then \
		echo "FAIL hand-off SDC bad cases: $(HANDOFF_SDC_DAMAGED).sdc did not pass the check in $(HANDOFF_SDC_BUILD)/check.txt, so its copies prove nothing"; \
		exit 1; fi
	$(HANDOFF_SDC_DAMAGE) --out $(HANDOFF_SDC_BUILD)/bad_helper --source-helper
	$(HANDOFF_SDC_DAMAGE) --out $(HANDOFF_SDC_BUILD)/bad_register --register-from $(HANDOFF_SDC_DONORS)
	@for case in "helper:refused source /opt/signoff/sdc.tcl" "register:ps in the project"; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		scripts/bad_case.sh "hand-off SDC, $$name copy" $(HANDOFF_SDC_BUILD)/bad_$$name.txt "$$reason" \
			$(HANDOFF_SDC) check --handoff $(HANDOFF_SDC_BUILD)/bad_$$name --scratch $(HANDOFF_SDC_BUILD) \
			--only $(HANDOFF_SDC_DAMAGED) --label bad_$$name || exit 1; \
	done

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
			echo "FAIL LEF pins bad cases: the built LEF does not pass the $$rule rule, so the $$name copy proves nothing"; exit 1; fi; \
		scripts/bad_case.sh "LEF pins, $$name copy" $(HANDOFF_CHECKS)/$$name.log "^$$rule: FAIL" \
			$(LEF_PINS) --lef $(HANDOFF_CHECKS)/$$name.lef || exit 1; \
		grep -A2 "^$$rule: FAIL" $(HANDOFF_CHECKS)/$$name.log | grep "^  "; \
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
