# ==============================================================================
# Makefile : build targets of the Kilkeelo-TTM chip
# ==============================================================================

.DEFAULT_GOAL := place

# Every make include of tools/, each once: those that another includes are
# left to it
TOOL_INCLUDED := $(shell sed -n 's/^include \(tools\/[^ ]*\.mk\)$$/\1/p' tools/*.mk)
include tools/flow.mk tools/eco3.mk tools/eco4.mk tools/release.mk
include $(filter-out tools/flow.mk tools/eco3.mk tools/eco4.mk tools/release.mk $(TOOL_INCLUDED),$(wildcard tools/*.mk))
include tests/power/access.mk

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

# ------------------------------------------------------------------------------
# Clock trees of the final layout
# ------------------------------------------------------------------------------

.PHONY: clock-report clock-report-fault

CLOCK_DIR     := $(RELEASE_DIR)/clock
CLOCK_MODES   := func shift capture mbist jtag
CLOCK_CORNERS := slow fast
CLOCK_LIB_DIR := $(PLATFORM_DIR)/lib
CLOCK_IO_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
CLOCK_MACROS  := 1P_512x32 1P_256x32 2P_256x32

clock_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach m,$(CLOCK_MACROS),$(SRAM_DIR)/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
clock_libs_slow = $(CLOCK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CLOCK_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(foreach m,$(CLOCK_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
clock_libs_fast = $(CLOCK_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(CLOCK_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                  $(foreach m,$(CLOCK_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)

# One session for each mode and corner, four at a time
clock_run = CLOCK_LEFS="$(clock_lefs)" CLOCK_LIBS="$(clock_libs_$(2))" \
  CLOCK_DEF=$(RELEASE_DEF) CLOCK_SPEF=$(SPEF_$(2)) \
  CLOCK_SDC=constraints/ttm_$(1).sdc CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
  CLOCK_REPORT=$(CLOCK_DIR)/$(1)_$(2).rpt \
  openroad -exit -no_init flow/clock_report.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1

$(CLOCK_DIR)/%.rpt: $(RELEASE_DEF) flow/clock_report.tcl $(SDC_SOURCES) \
                    $(VIEW_SPEFS)
	mkdir -p $(CLOCK_DIR)
	$(call clock_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  || { grep -E '^FAIL|Error' $(CLOCK_DIR)/$*.log; rm -f $@; exit 1; }

clock-report:
	$(MAKE) -j 4 $(foreach m,$(CLOCK_MODES),$(foreach c,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(m)_$(c).rpt))
	head -1 $(CLOCK_DIR)/func_slow.rpt > $(CLOCK_DIR)/clock_tree.rpt
	for m in $(CLOCK_MODES); do for c in $(CLOCK_CORNERS); do \
	  tail -n +2 $(CLOCK_DIR)/$${m}_$$c.rpt; done; done >> $(CLOCK_DIR)/clock_tree.rpt
	cat $(CLOCK_DIR)/clock_tree.rpt

# A skew limit of 10 ps must fail the report, and for skew
clock-report-fault: $(CLOCK_DIR)/func_slow.rpt
	if CLOCK_SKEW_FLOOR=0.01 CLOCK_SKEW_SHARE=0 $(call clock_run,func,slow); then \
	  echo "clock report missed the planted skew limit"; exit 1; fi
	grep -q '^FAIL .*skew' $(CLOCK_DIR)/func_slow.log \
	  || { echo "clock report failed, but not for skew"; exit 1; }
	echo "clock report caught the planted skew limit"
	$(call clock_run,func,slow)

# ------------------------------------------------------------------------------
# Memory enables of the final layout
# ------------------------------------------------------------------------------
# Setup and hold slack at the 16 SRAM memory enables, in the modes where their
# hold gate passes or holds them, at both corners

.PHONY: enable-timing

ENABLE_DIR   := $(RELEASE_DIR)/enable
ENABLE_MODES := func shift capture

$(ENABLE_DIR)/%.rpt: $(RELEASE_DEF) flow/enable_timing.tcl $(SDC_SOURCES) $(VIEW_SPEFS)
	mkdir -p $(ENABLE_DIR)
	ENABLE_LEFS="$(clock_lefs)" ENABLE_LIBS="$(clock_libs_$(word 2,$(subst _, ,$*)))" \
	  ENABLE_DEF=$(RELEASE_DEF) ENABLE_SPEF=$(SPEF_$(word 2,$(subst _, ,$*))) \
	  ENABLE_SDC=constraints/ttm_$(word 1,$(subst _, ,$*)).sdc ENABLE_MODE=$(word 1,$(subst _, ,$*)) \
	  ENABLE_CORNER=$(word 2,$(subst _, ,$*)) ENABLE_REPORT=$@.new \
	  openroad -exit -no_init flow/enable_timing.tcl > $(ENABLE_DIR)/$*.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(ENABLE_DIR)/$*.log; exit 1; }
	mv $@.new $@

enable-timing:
	$(MAKE) -j 4 $(foreach m,$(ENABLE_MODES),$(foreach c,$(CLOCK_CORNERS),$(ENABLE_DIR)/$(m)_$(c).rpt))
	head -2 $(ENABLE_DIR)/func_slow.rpt > $(ENABLE_DIR)/enable_timing.rpt
	for m in $(ENABLE_MODES); do for c in $(CLOCK_CORNERS); do \
	  tail -n +3 $(ENABLE_DIR)/$${m}_$$c.rpt; done; done >> $(ENABLE_DIR)/enable_timing.rpt
	grep -h '^enable pins' $(ENABLE_DIR)/*.log

# ------------------------------------------------------------------------------
# Timing excerpts of the last whole sign-off run
# ------------------------------------------------------------------------------

.PHONY: timing-excerpts

SIGNOFF_RUN_DIR  ?= build/signoff/$(RELEASE_NAME)
SIGNOFF_RUN_NAME ?= $(SIGNOFF_RUN_DIR)

timing-excerpts:
	python3 scripts/timing_excerpt.py $(SIGNOFF_RUN_DIR) runs/reports --run "$(SIGNOFF_RUN_NAME)"

# ------------------------------------------------------------------------------
# Kit's DRC decks in windows
# ------------------------------------------------------------------------------
# The sign-off's drc check takes the kit's macros and pads as black boxes, so
# it does not see a rule broken where two of them meet, and it runs the
# extra rules as one flat job on one core, which did not end within four
# hours at this size. This runs the kit's main and extra decks on 16
# overlapping windows of each release's filled GDS, macros and pads
# included, and on each of the kit's cells alone, DRC_WINDOWS_JOBS at a time,
# and fails on any marker that is not the kit cell's own. Two kinds are
# listed and not counted: recommended pad rules where the kit's bond pad meets
# its I/O cell, and the unbroken ring round the seal ring, which every window
# cuts.

.PHONY: drc-windows drc-windows-2.1 drc-windows-2.4

DRC_WINDOWS_DIR  ?= build/drc_windows
DRC_WINDOWS_JOBS ?= 8
DRC_KIT_GDS     := $(wildcard $(SRAM_DIR)/gds/RM_IHPSG13_*.gds) \
                   $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
DRC_WINDOWS     := $(or $(PYTHON_EXE),python3) flow/drc_windows.py --columns 4 --rows 4 --margin 60 \
                   --jobs $(DRC_WINDOWS_JOBS) $(foreach gds,$(DRC_KIT_GDS),--kit-gds $(gds))

drc-windows: drc-windows-2.1 drc-windows-2.4

drc-windows-2.1: $(FILLED_GDS)
	$(DRC_WINDOWS) --gds $(FILLED_GDS) --out $(DRC_WINDOWS_DIR)/release_2.1

drc-windows-2.4: $(RELEASE_GDS)
	$(DRC_WINDOWS) --gds $(RELEASE_GDS) --out $(DRC_WINDOWS_DIR)/release_2.4
