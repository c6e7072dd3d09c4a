# ==============================================================================
# release.mk : final layout, sign-off and own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout of the current release
# ------------------------------------------------------------------------------
# The hand-off views and the own checks of the final layout read these

RELEASE_NAME := ttm_chip
RELEASE_DIR  := $(FLOW_BUILD)
RELEASE_ODB  := $(ECO_RESULTS)/6_final.odb
RELEASE_DEF  := $(FINAL_DIR)/ttm_chip.def
RELEASE_V    := $(FINAL_DIR)/ttm_chip.v
RELEASE_GDS  := $(FILLED_GDS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# make signoff builds the release and judges it by signoff/ttm_chip.toml. The
# project's own checks of the layout and netlist run beside it, whatever its
# verdict, and any failure fails the target. The IR table, the pad currents
# and the timing excerpts read the sign-off's report, so they follow it.
# SIGNOFF_ARGS takes --record or --release.

SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS := check-fill check-scan-final clock-report clock-report-fault sim-final sim-patterns \
              sim-bist-select-fault

.PHONY: signoff signoff-timing check-scan-final

signoff: $(FILLED_GDS) $(SYNTH_DIR)/ttm_chip.v
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(RELEASE_NAME).toml --out build/signoff/$(RELEASE_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > build/signoff/$(RELEASE_NAME).log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	wait $$release || status=1; \
	cat build/signoff/$(RELEASE_NAME).log; \
	$(MAKE) --no-print-directory -k ir-modes ir-modes-fault pad-currents timing-excerpts || status=1; \
	exit $$status

signoff-timing: $(FILLED_GDS)
	signoff run signoff/$(RELEASE_NAME).toml --only slack,electrical --out build/signoff/timing -j $(SIGNOFF_JOBS)

# Chain lengths and scan hops of the final layout
check-scan-final: $(FINAL_DIR)/ttm_chip.gds
	python3 flow/check_scan.py --self-test $(RELEASE_DEF) $(SCAN_CHAINS)
	python3 flow/check_scan.py $(RELEASE_DEF) $(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Picture of the supply straps
# ------------------------------------------------------------------------------

.PHONY: strap-picture

strap-picture: $(FINAL_DIR)/ttm_chip.gds flow/strap_picture.tcl
	PICTURE_DEF=$(abspath $(RELEASE_DEF)) NORTH_PNG=$(abspath runs/ttm_chip_straps_north.png) \
	  SOUTH_PNG=$(abspath runs/ttm_chip_straps_south.png) QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -exit -no_init flow/strap_picture.tcl > $(FLOW_BUILD)/strap_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/strap_picture.log; exit 1; }
	test -s runs/ttm_chip_straps_north.png && test -s runs/ttm_chip_straps_south.png
