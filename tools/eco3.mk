# ==============================================================================
# eco3.mk : release 2.2 by functional ECO in laypnr
# ==============================================================================
# Release 2.1's RTL and flow stay as they are, so that make still rebuilds its
# database. Its RTL patch in eco/ is applied to a copy, which gatesyn
# synthesises as the reference of the equivalence check, and
# flow/eco_sram_enable.tcl edits release 2.1's routed database. Each stage
# reruns when the content of its inputs changes.

ECO3_DIR     := build/eco3
ECO3_STAMPS  := $(ECO3_DIR)/stamps
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_FINAL   := $(ECO3_DIR)/final
ECO3_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/eco3
ECO3_PATCHES := eco/sram_enable_hold.patch
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))
ECO3_DESIGN  := $(ECO3_DIR)/design.json
ECO3_SYNTH   := $(ECO3_DIR)/synth/ttm_chip.v
ECO3_START   := $(ECO_RESULTS)/6_final.odb
ECO3_GDS     := $(ECO3_FINAL)/ttm_chip.gds
ECO3_FILLED  := $(ECO3_FINAL)/ttm_chip_filled.gds

.PHONY: eco3 eco3-rtl eco3-synth eco3-layout eco3-fill eco3-check-fill

eco3: $(ECO3_FILLED)

eco3-rtl: $(ECO3_DESIGN)

eco3-synth: $(ECO3_SYNTH)

eco3-layout: $(ECO3_GDS)

eco3-fill: $(ECO3_FILLED)

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
# design.json names the copy of each source, so that the sign-off of the ECO
# reads the patched RTL with the testbench and model of the release

$(ECO3_STAMPS)/rtl.sha: FORCE
	@mkdir -p $(ECO3_STAMPS)
	@$(STAMP) $@ design.json $(RTL_FILES) $(ECO3_PATCHES)

$(ECO3_DESIGN): $(ECO3_STAMPS)/rtl.sha
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 --forward -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO3_SRC)/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO3_STAMPS)/synth.sha: FORCE | $(ECO3_DESIGN)
	@$(STAMP) $@ tools/synth.tcl $(ECO3_RTL) $(FLOW_SDC) $(SDC_SOURCES) $(SLOW_LIBS) -t "$(TOOL_VERSIONS)"

$(ECO3_SYNTH): $(ECO3_STAMPS)/synth.sha
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl layout $(dir $@) $(FLOW_SDC) $(ECO3_RTL) > $(dir $@)/synth.log 2>&1 \
	  || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(dir $@)/synth.log || true

# ------------------------------------------------------------------------------
# ECO on release 2.1's routed database
# ------------------------------------------------------------------------------
# The result is a routed database of the variant eco3, whose final report and
# GDS ORFS writes as for release 2.1.

$(ECO3_STAMPS)/layout.sha: FORCE | $(ECO3_START)
	@mkdir -p $(ECO3_STAMPS)
	@$(STAMP) $@ $(STAMP_DIR)/eco.sha flow/eco_sram_enable.tcl tools/eco_wiring.tcl -t "$(TOOL_VERSIONS)"

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO3_STAMPS)/layout.sha
	mkdir -p $(ECO3_DIR) $(ECO3_RESULTS)
	$(ECO_SETTINGS) ECO_INPUT=$(ECO3_START) ECO_OUTPUT=$@.new ECO_DRC_REPORT=$(ECO3_DIR)/route_drc.rpt \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_CORES) flow/eco_sram_enable.tcl > $(ECO3_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/eco.log; exit 1; }
	grep -E 'FLW-09(6[5-9]|70)' $(ECO3_DIR)/eco.log
	ECO_OUTPUT=$@.new $(LAYPNR) -exit -no_init tools/eco_wiring.tcl > $(ECO3_DIR)/wiring.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/wiring.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco3 RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-6_report \
	  > $(ECO3_DIR)/do-finish.log 2>&1 \
	  || { tail -30 $(ECO3_DIR)/do-finish.log; exit 1; }

$(ECO3_GDS): $(ECO3_RESULTS)/6_final.odb $(FINAL_DIR)/sealring.gds
	mkdir -p $(ECO3_FINAL)
	$(ORFS) FLOW_VARIANT=eco3 SEAL_GDS=$(abspath $(FINAL_DIR)/sealring.gds) do-gds \
	  > $(ECO3_DIR)/do-gds.log 2>&1 || { tail -30 $(ECO3_DIR)/do-gds.log; exit 1; }
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_FINAL)/ttm_chip.def
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_FINAL)/ttm_chip.v
	cp $(ECO3_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

$(ECO3_STAMPS)/fill.sha: FORCE | $(ECO3_GDS)
	@$(STAMP) $@ $(ECO3_GDS) flow/fill.py flow/check_fill.py -t "$(NOTCH_BOX)"

$(ECO3_FILLED): $(ECO3_STAMPS)/fill.sha
	$(FILL_PYTHON) flow/fill.py $(ECO3_GDS) $@.new --notch $(NOTCH_BOX) --jobs $(FILL_JOBS) \
	  --report $(ECO3_FINAL)/fill.rpt > $(ECO3_DIR)/fill.log 2>&1 || { tail -20 $(ECO3_DIR)/fill.log; exit 1; }
	$(FILL_PYTHON) flow/check_fill.py --notch $(NOTCH_BOX) $(ECO3_GDS) $@.new
	mv $@.new $@
	cat $(ECO3_FINAL)/fill.rpt

eco3-check-fill: $(ECO3_FILLED)
	$(FILL_PYTHON) flow/check_fill.py --self-test --notch $(NOTCH_BOX) $(ECO3_GDS) $(ECO3_FILLED)
