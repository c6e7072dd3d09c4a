# ==============================================================================
# release.mk : final layout, sign-off and own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout of the current release
# ------------------------------------------------------------------------------
# The hand-off views and the own checks of the final layout read these

RELEASE_NAME := ttm_chip_eco4
RELEASE_DIR  := $(ECO4_DIR)
RELEASE_ODB  := $(ECO4_RESULTS)/6_final.odb
RELEASE_DEF  := $(ECO4_FINAL)/ttm_chip.def
RELEASE_V    := $(ECO4_FINAL)/ttm_chip.v
RELEASE_GDS  := $(ECO4_FILLED)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# make signoff builds the base layout (release 2.1's function), the ECO of
# release 2.2 on it and the ECO of release 2.4 on that, which is release 2.5,
# and judges the base layout and release 2.5 by their configurations, one
# after the other, since two runs side by side with the own checks ran out
# of memory (run 29). Release 2.2's configuration runs with make
# signoff-2.2. The project's own checks of release 2.5's layout and netlist
# run beside them, whatever their verdicts, and any failure fails the
# target. The IR table, the pad currents and the timing excerpts read
# release 2.5's report, so they follow it. The kit's decks in windows of
# both GDS run beside all of these on four cores, since they read only the
# GDS. SIGNOFF_ARGS (--record or --release) applies to release 2.5, and
# SIGNOFF_BASE_ARGS to the base layout.

SIGNOFF_JOBS      ?= 8
SIGNOFF_ARGS      ?=
SIGNOFF_BASE_ARGS ?=
# The own checks run in three groups. The first makes the zero-delay
# references that the other two read. Then the timed pattern runs and the
# fault grade with its injection checks run side by side, since each takes
# most of an hour and neither writes what the other reads.
OWN_CHECKS_FIRST  := eco4-check-fill check-eco-netlist check-scan-final clock-report clock-report-fault sim-final \
                     sim-patterns-faults sim-topup-zero fault-selftest
OWN_CHECKS_TIMED  := sim-patterns-timed sim-patterns-sdf-fault sim-topup-timed sim-patterns-collision \
                     sim-bist-select-fault sim-enable-hold-release sim-enable-hold-fault enable-timing
OWN_CHECKS_FAULTS := fault-grade fault-inject fault-inject-planted

.PHONY: signoff signoff-2.1 signoff-2.2 signoff-timing check-scan-final

signoff: $(FILLED_GDS) $(SYNTH_DIR)/ttm_chip.v $(ECO4_FILLED) $(ECO4_SYNTH)
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff
	status=0; \
	( signoff run signoff/ttm_chip.toml --out build/signoff/ttm_chip -j $(SIGNOFF_JOBS) $(SIGNOFF_BASE_ARGS) \
	    > build/signoff/ttm_chip.log 2>&1; base=$$?; \
	  signoff run signoff/$(RELEASE_NAME).toml --out build/signoff/$(RELEASE_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > build/signoff/$(RELEASE_NAME).log 2>&1 && exit $$base ) & release=$$!; \
	( $(MAKE) --no-print-directory -k drc-windows DRC_WINDOWS_JOBS=4 > build/signoff/drc_windows.log 2>&1 ) & drc=$$!; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_FIRST) || status=1; \
	( $(MAKE) --no-print-directory -k $(OWN_CHECKS_FAULTS) > build/signoff/own_faults.log 2>&1 ) & faults=$$!; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_TIMED) || status=1; \
	wait $$faults || status=1; \
	cat build/signoff/own_faults.log; \
	wait $$release || status=1; \
	cat build/signoff/ttm_chip.log build/signoff/$(RELEASE_NAME).log; \
	$(MAKE) --no-print-directory -k ir-modes ir-modes-fault pad-currents timing-excerpts || status=1; \
	wait $$drc || status=1; \
	cat build/signoff/drc_windows.log; \
	exit $$status

signoff-2.1: $(FILLED_GDS) $(SYNTH_DIR)/ttm_chip.v
	mkdir -p build/signoff
	signoff run signoff/ttm_chip.toml --out build/signoff/ttm_chip -j $(SIGNOFF_JOBS) $(SIGNOFF_BASE_ARGS)

signoff-2.2: $(ECO3_FILLED) $(ECO3_SYNTH)
	mkdir -p build/signoff
	signoff run signoff/ttm_chip_eco3.toml --out build/signoff/ttm_chip_eco3 -j $(SIGNOFF_JOBS)

signoff-timing: $(ECO4_FILLED) $(ECO4_SYNTH)
	signoff run signoff/$(RELEASE_NAME).toml --only slack,electrical --out build/signoff/timing -j $(SIGNOFF_JOBS)

# Chain lengths and scan hops of the final layout
check-scan-final: $(ECO4_GDS)
	python3 flow/check_scan.py --self-test $(RELEASE_DEF) $(SCAN_CHAINS)
	python3 flow/check_scan.py $(RELEASE_DEF) $(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Picture of the supply straps
# ------------------------------------------------------------------------------

.PHONY: strap-picture

strap-picture: $(ECO4_GDS) flow/strap_picture.tcl
	PICTURE_DEF=$(abspath $(RELEASE_DEF)) NORTH_PNG=$(abspath runs/ttm_chip_straps_north.png) \
	  SOUTH_PNG=$(abspath runs/ttm_chip_straps_south.png) QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -exit -no_init flow/strap_picture.tcl > $(FLOW_BUILD)/strap_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/strap_picture.log; exit 1; }
	test -s runs/ttm_chip_straps_north.png && test -s runs/ttm_chip_straps_south.png
