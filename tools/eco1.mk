# ==============================================================================
# eco1.mk : release 1.1 by functional ECO in laypnr
# ==============================================================================
# Release 1.0's RTL and flow stay as they are. The RTL patches in eco/ are
# applied to a copy, which gatesyn synthesises as the reference of the
# equivalence check, and flow/eco_bist_en.tcl edits release 1.0's routed
# database. Each stage reruns when the content of its inputs changes.

ECO1_DIR     := build/eco1
ECO1_STAMPS  := $(ECO1_DIR)/stamps
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_FINAL   := $(ECO1_DIR)/final
ECO1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/eco1
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_SYNTH   := $(ECO1_DIR)/synth/ttm_chip.v
ECO1_GDS     := $(ECO1_FINAL)/ttm_chip.gds
ECO1_FILLED  := $(ECO1_FINAL)/ttm_chip_filled.gds

.PHONY: eco1 eco1-rtl eco1-synth eco1-layout eco1-fill eco1-check-fill

eco1: $(ECO1_FILLED)

eco1-rtl: $(ECO1_DESIGN)

eco1-synth: $(ECO1_SYNTH)

eco1-layout: $(ECO1_GDS)

eco1-fill: $(ECO1_FILLED)

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
# design.json names the copy of each source, so that the sign-off of the ECO
# reads the patched RTL with the bench and model of the release

$(ECO1_STAMPS)/rtl.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@$(STAMP) $@ design.json $(RTL_FILES) $(ECO1_PATCHES)

$(ECO1_DESIGN): $(ECO1_STAMPS)/rtl.sha
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patch in eco/"; exit 1; }
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --forward -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO1_SRC)/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO1_STAMPS)/synth.sha: FORCE | $(ECO1_DESIGN)
	@$(STAMP) $@ tools/synth.tcl $(ECO1_RTL) $(FLOW_SDC) $(SDC_SOURCES) $(SLOW_LIBS) -t "$(TOOL_VERSIONS)"

$(ECO1_SYNTH): $(ECO1_STAMPS)/synth.sha
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl layout $(dir $@) $(FLOW_SDC) $(ECO1_RTL) > $(dir $@)/synth.log 2>&1 \
	  || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(dir $@)/synth.log || true

# ------------------------------------------------------------------------------
# ECO on release 1.0's routed database
# ------------------------------------------------------------------------------
# The result is a routed database of the variant eco1, whose final report and
# GDS ORFS writes as for release 1.0.

ECO1_START := $(ECO_RESULTS)/6_final.odb

$(ECO1_STAMPS)/layout.sha: FORCE | $(ECO1_START)
	@mkdir -p $(ECO1_STAMPS)
	@$(STAMP) $@ $(STAMP_DIR)/eco.sha flow/eco_bist_en.tcl tools/eco_wiring.tcl -t "$(TOOL_VERSIONS)"

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_STAMPS)/layout.sha
	mkdir -p $(ECO1_DIR) $(ECO1_RESULTS)
	$(ECO_SETTINGS) ECO_INPUT=$(ECO1_START) ECO_OUTPUT=$@.new ECO_DRC_REPORT=$(ECO1_DIR)/route_drc.rpt \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_CORES) flow/eco_bist_en.tcl > $(ECO1_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/eco.log; exit 1; }
	grep -E 'FLW-09[89]' $(ECO1_DIR)/eco.log
	ECO_OUTPUT=$@.new $(LAYPNR) -exit -no_init tools/eco_wiring.tcl > $(ECO1_DIR)/wiring.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/wiring.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-6_report \
	  > $(ECO1_DIR)/do-finish.log 2>&1 \
	  || { tail -30 $(ECO1_DIR)/do-finish.log; exit 1; }

$(ECO1_GDS): $(ECO1_RESULTS)/6_final.odb $(FINAL_DIR)/sealring.gds
	mkdir -p $(ECO1_FINAL)
	$(ORFS) FLOW_VARIANT=eco1 SEAL_GDS=$(abspath $(FINAL_DIR)/sealring.gds) do-gds \
	  > $(ECO1_DIR)/do-gds.log 2>&1 || { tail -30 $(ECO1_DIR)/do-gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/ttm_chip.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/ttm_chip.v
	cp $(ECO1_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

$(ECO1_STAMPS)/fill.sha: FORCE | $(ECO1_GDS)
	@$(STAMP) $@ $(ECO1_GDS) flow/fill.py flow/check_fill.py -t "$(NOTCH_BOX)"

$(ECO1_FILLED): $(ECO1_STAMPS)/fill.sha
	$(FILL_PYTHON) flow/fill.py $(ECO1_GDS) $@.new --notch $(NOTCH_BOX) --jobs $(FILL_JOBS) \
	  --report $(ECO1_FINAL)/fill.rpt > $(ECO1_DIR)/fill.log 2>&1 || { tail -20 $(ECO1_DIR)/fill.log; exit 1; }
	$(FILL_PYTHON) flow/check_fill.py --notch $(NOTCH_BOX) $(ECO1_GDS) $@.new
	mv $@.new $@
	cat $(ECO1_FINAL)/fill.rpt

eco1-check-fill: $(ECO1_FILLED)
	$(FILL_PYTHON) flow/check_fill.py --self-test --notch $(NOTCH_BOX) $(ECO1_GDS) $(ECO1_FILLED)
