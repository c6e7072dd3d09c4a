# ==============================================================================
# Makefile : build targets of the Kilkeelo-TTM chip
# ==============================================================================

.DEFAULT_GOAL := place

# Every make include of tools/, each once: those that another includes are
# left to it
TOOL_INCLUDED := $(shell sed -n 's/^include \(tools\/[^ ]*\.mk\)$$/\1/p' tools/*.mk)
include tools/flow.mk
include $(filter-out tools/flow.mk $(TOOL_INCLUDED),$(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place picture check-floorplan check-scan

synth: $(ORFS_RESULTS)/1_synth.odb

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

place: $(ORFS_RESULTS)/3_place.odb

# The picture of the placed chip is committed with the runs
PICTURE_PNG ?= runs/ttm_chip_placed.png

picture: $(PICTURE_PNG)

$(PICTURE_PNG): $(ORFS_RESULTS)/3_place.odb flow/picture.tcl
	mkdir -p $(dir $@)
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
	test -s $@

# The placed design against the floorplan of the plan
check-floorplan: $(ORFS_RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --self-test $(PLACED_DEF)
	python3 flow/check_floorplan.py $(PLACED_DEF)

# The stitched scan chains against the test plan
check-scan: $(ORFS_RESULTS)/3_place.odb
	python3 flow/check_scan.py --self-test $(PLACED_DEF) $(SCAN_CHAINS)
	python3 flow/check_scan.py $(PLACED_DEF) $(SCAN_CHAINS)
