# ==============================================================================
# eco2.mk : release 1.2 by metal-only ECO, and sign-off
# ==============================================================================
# flow/eco_supply_straps.tcl adds the supply straps to release 1.1's routed
# database in laypnr. Release 1.1's RTL is release 1.2's, so its patched
# copy and synthesis stay the references.

ECO2_DIR     := build/eco2
ECO2_STAMPS  := $(ECO2_DIR)/stamps
ECO2_FINAL   := $(ECO2_DIR)/final
ECO2_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/eco2
ECO2_START   := $(ECO1_RESULTS)/6_final.odb
ECO2_GDS     := $(ECO2_FINAL)/ttm_chip.gds
ECO2_FILLED  := $(ECO2_FINAL)/ttm_chip_filled.gds

.PHONY: eco2 eco2-layout eco2-fill eco2-check-fill

eco2: $(ECO2_FILLED)

eco2-layout: $(ECO2_GDS)

eco2-fill: $(ECO2_FILLED)

# ------------------------------------------------------------------------------
# Straps on release 1.1's routed database
# ------------------------------------------------------------------------------

$(ECO2_STAMPS)/layout.sha: FORCE | $(ECO2_START)
	@mkdir -p $(ECO2_STAMPS)
	@$(STAMP) $@ $(ECO1_STAMPS)/layout.sha flow/eco_supply_straps.tcl -t "$(TOOL_VERSIONS)"

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAMPS)/layout.sha
	mkdir -p $(ECO2_DIR) $(ECO2_RESULTS)
	ECO_INPUT=$(ECO2_START) ECO_OUTPUT=$@.new \
	  $(LAYPNR) -exit -no_init -threads 1 flow/eco_supply_straps.tcl > $(ECO2_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/eco.log; exit 1; }
	grep -E 'FLW-098[257]|PSM-0040' $(ECO2_DIR)/eco.log
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco2 RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-6_report \
	  > $(ECO2_DIR)/do-finish.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/do-finish.log; exit 1; }

$(ECO2_GDS): $(ECO2_RESULTS)/6_final.odb $(FINAL_DIR)/sealring.gds
	mkdir -p $(ECO2_FINAL)
	$(ORFS) FLOW_VARIANT=eco2 SEAL_GDS=$(abspath $(FINAL_DIR)/sealring.gds) do-gds \
	  > $(ECO2_DIR)/do-gds.log 2>&1 || { tail -30 $(ECO2_DIR)/do-gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/ttm_chip.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/ttm_chip.v
	cp $(ECO2_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

$(ECO2_STAMPS)/fill.sha: FORCE | $(ECO2_GDS)
	@$(STAMP) $@ $(ECO2_GDS) flow/fill.py flow/check_fill.py -t "$(NOTCH_BOX)"

$(ECO2_FILLED): $(ECO2_STAMPS)/fill.sha
	$(FILL_PYTHON) flow/fill.py $(ECO2_GDS) $@.new --notch $(NOTCH_BOX) --jobs $(FILL_JOBS) \
	  --report $(ECO2_FINAL)/fill.rpt > $(ECO2_DIR)/fill.log 2>&1 || { tail -20 $(ECO2_DIR)/fill.log; exit 1; }
	$(FILL_PYTHON) flow/check_fill.py --notch $(NOTCH_BOX) $(ECO2_GDS) $@.new
	mv $@.new $@
	cat $(ECO2_FINAL)/fill.rpt

eco2-check-fill: $(ECO2_FILLED)
	$(FILL_PYTHON) flow/check_fill.py --self-test --notch $(NOTCH_BOX) $(ECO2_GDS) $(ECO2_FILLED)

# ------------------------------------------------------------------------------
# Layout of the current release
# ------------------------------------------------------------------------------
# The hand-off views and the own checks of the final layout read these

RELEASE_NAME := ttm_chip_eco2
RELEASE_DIR  := $(ECO2_DIR)
RELEASE_ODB  := $(ECO2_RESULTS)/6_final.odb
RELEASE_DEF  := $(ECO2_FINAL)/ttm_chip.def
RELEASE_V    := $(ECO2_FINAL)/ttm_chip.v
RELEASE_GDS  := $(ECO2_FILLED)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# make signoff builds releases 1.0, 1.1 and 1.2 and judges release 1.2 by its
# configuration, which also compares its layout with release 1.1's. The
# project's own checks of the release's layout and netlist run beside it,
# whatever its verdict, and any failure fails the target. The IR table, the
# pad currents and the timing excerpts read the release's report, so they
# follow it. SIGNOFF_ARGS takes --record or --release. The earlier releases
# keep their own targets.

SIGNOFF_JOBS      ?= 8
SIGNOFF_ARGS      ?=
SIGNOFF_BASE_ARGS ?=
OWN_CHECKS := eco2-check-fill check-scan-final clock-report clock-report-fault sim-final sim-patterns \
              sim-bist-select-release sim-bist-select-fault

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-timing check-scan-final

signoff: $(FINAL_DIR)/ttm_chip.gds $(FILLED_GDS) $(ECO1_FILLED) $(ECO1_SYNTH) $(ECO2_FILLED)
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

signoff-1.0: $(FINAL_DIR)/ttm_chip.gds $(FILLED_GDS)
	mkdir -p build/signoff
	signoff run signoff/ttm_chip.toml --out build/signoff/ttm_chip -j $(SIGNOFF_JOBS) $(SIGNOFF_BASE_ARGS)

signoff-1.1: $(ECO1_FILLED) $(ECO1_SYNTH)
	mkdir -p build/signoff
	signoff run signoff/ttm_chip_eco1.toml --out build/signoff/ttm_chip_eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_BASE_ARGS)

signoff-timing: $(ECO2_FILLED) $(ECO1_SYNTH)
	signoff run signoff/$(RELEASE_NAME).toml --only slack,electrical --out build/signoff/timing -j $(SIGNOFF_JOBS)

# Chain lengths and scan hops of the final layout
check-scan-final: $(ECO2_GDS)
	python3 flow/check_scan.py --self-test $(RELEASE_DEF) $(SCAN_CHAINS)
	python3 flow/check_scan.py $(RELEASE_DEF) $(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Picture of the straps
# ------------------------------------------------------------------------------

.PHONY: strap-picture

strap-picture: $(ECO2_GDS) flow/strap_picture.tcl
	PICTURE_DEF=$(abspath $(RELEASE_DEF)) NORTH_PNG=$(abspath runs/ttm_chip_straps_north.png) \
	  SOUTH_PNG=$(abspath runs/ttm_chip_straps_south.png) QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -exit -no_init flow/strap_picture.tcl > $(ECO2_DIR)/strap_picture.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/strap_picture.log; exit 1; }
	test -s runs/ttm_chip_straps_north.png && test -s runs/ttm_chip_straps_south.png
