# ==============================================================================
# eco4.mk : release 2.4 by functional ECO in laypnr
# ==============================================================================
# Release 2.2's layout stays as eco3.mk builds it. The RTL patches of release
# 2.2 and 2.4 are applied to a copy, which gatesyn synthesises as the
# reference of the equivalence check. flow/eco_targets.py finds the nets to
# edit in release 2.2's netlist by their function, and flow/eco_epoch_drop.tcl
# edits release 2.2's routed database. Each stage reruns when the content of
# its inputs changes.

ECO4_DIR      := build/eco4
ECO4_STAMPS   := $(ECO4_DIR)/stamps
ECO4_SRC      := $(ECO4_DIR)/src
ECO4_FINAL    := $(ECO4_DIR)/final
ECO4_RESULTS  := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/eco4
ECO4_PATCHES  := $(ECO3_PATCHES) eco/epoch_stall.patch eco/mbist_dropped.patch
ECO4_RTL      := $(patsubst rtl/%,$(ECO4_SRC)/rtl/%,$(RTL_FILES))
ECO4_DESIGN   := $(ECO4_DIR)/design.json
ECO4_SYNTH    := $(ECO4_DIR)/synth/ttm_chip.v
ECO4_START    := $(ECO3_RESULTS)/6_final.odb
ECO4_GDS      := $(ECO4_FINAL)/ttm_chip.gds
ECO4_FILLED   := $(ECO4_FINAL)/ttm_chip_filled.gds
ECO4_CHANNELS := $(shell sed -n 's/.*parameter *int *CHANNELS *= *\([0-9]*\).*/\1/p' rtl/ttm_core.sv | head -1)

.PHONY: eco4 eco4-rtl eco4-synth eco4-layout eco4-fill eco4-check-fill

eco4: $(ECO4_FILLED)

eco4-rtl: $(ECO4_DESIGN)

eco4-synth: $(ECO4_SYNTH)

eco4-layout: $(ECO4_GDS)

eco4-fill: $(ECO4_FILLED)

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

$(ECO4_STAMPS)/rtl.sha: FORCE
	@mkdir -p $(ECO4_STAMPS)
	@$(STAMP) $@ design.json $(RTL_FILES) $(ECO4_PATCHES)

$(ECO4_DESIGN): $(ECO4_STAMPS)/rtl.sha
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp -r rtl $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -p1 --forward -d $(ECO4_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO4_SRC)/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO4_STAMPS)/synth.sha: FORCE | $(ECO4_DESIGN)
	@$(STAMP) $@ tools/synth.tcl $(ECO4_RTL) $(FLOW_SDC) $(SDC_SOURCES) $(SLOW_LIBS) -t "$(TOOL_VERSIONS)"

$(ECO4_SYNTH): $(ECO4_STAMPS)/synth.sha
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl layout $(dir $@) $(FLOW_SDC) $(ECO4_RTL) > $(dir $@)/synth.log 2>&1 \
	  || { tail -20 $(dir $@)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(dir $@)/synth.log || true

# ------------------------------------------------------------------------------
# ECO on release 2.2's routed database
# ------------------------------------------------------------------------------

$(ECO4_STAMPS)/layout.sha: FORCE | $(ECO3_GDS)
	@mkdir -p $(ECO4_STAMPS)
	@$(STAMP) $@ $(ECO3_FINAL)/ttm_chip.v flow/eco_targets.py flow/eco_epoch_drop.tcl tools/eco_wiring.tcl \
	  -t "$(TOOL_VERSIONS) $(ECO4_CHANNELS)"

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO4_STAMPS)/layout.sha
	mkdir -p $(ECO4_DIR) $(ECO4_RESULTS)
	python3 flow/eco_targets.py $(ECO3_FINAL)/ttm_chip.v $(ECO4_CHANNELS) $(ECO4_DIR)/targets.tcl
	$(ECO_SETTINGS) ECO_INPUT=$(ECO4_START) ECO_TARGETS=$(ECO4_DIR)/targets.tcl ECO_OUTPUT=$@.new \
	  ECO_DRC_REPORT=$(ECO4_DIR)/route_drc.rpt \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_CORES) flow/eco_epoch_drop.tcl > $(ECO4_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO4_DIR)/eco.log; exit 1; }
	grep -E 'FLW-098[2-7]' $(ECO4_DIR)/eco.log
	ECO_OUTPUT=$@.new $(LAYPNR) -exit -no_init tools/eco_wiring.tcl > $(ECO4_DIR)/wiring.log 2>&1 \
	  || { tail -20 $(ECO4_DIR)/wiring.log; exit 1; }
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO4_RESULTS)/6_final.odb: $(ECO4_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco4 RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-6_report \
	  > $(ECO4_DIR)/do-finish.log 2>&1 \
	  || { tail -30 $(ECO4_DIR)/do-finish.log; exit 1; }

$(ECO4_GDS): $(ECO4_RESULTS)/6_final.odb $(FINAL_DIR)/sealring.gds
	mkdir -p $(ECO4_FINAL)
	$(ORFS) FLOW_VARIANT=eco4 SEAL_GDS=$(abspath $(FINAL_DIR)/sealring.gds) do-gds \
	  > $(ECO4_DIR)/do-gds.log 2>&1 || { tail -30 $(ECO4_DIR)/do-gds.log; exit 1; }
	cp $(ECO4_RESULTS)/6_final.def $(ECO4_FINAL)/ttm_chip.def
	cp $(ECO4_RESULTS)/6_final.v $(ECO4_FINAL)/ttm_chip.v
	cp $(ECO4_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

$(ECO4_STAMPS)/fill.sha: FORCE | $(ECO4_GDS)
	@$(STAMP) $@ $(ECO4_GDS) flow/fill.py flow/check_fill.py -t "$(NOTCH_BOX)"

$(ECO4_FILLED): $(ECO4_STAMPS)/fill.sha
	$(FILL_PYTHON) flow/fill.py $(ECO4_GDS) $@.new --notch $(NOTCH_BOX) --jobs $(FILL_JOBS) \
	  --report $(ECO4_FINAL)/fill.rpt > $(ECO4_DIR)/fill.log 2>&1 || { tail -20 $(ECO4_DIR)/fill.log; exit 1; }
	$(FILL_PYTHON) flow/check_fill.py --notch $(NOTCH_BOX) $(ECO4_GDS) $@.new
	mv $@.new $@
	cat $(ECO4_FINAL)/fill.rpt

eco4-check-fill: $(ECO4_FILLED)
	$(FILL_PYTHON) flow/check_fill.py --self-test --notch $(NOTCH_BOX) $(ECO4_GDS) $(ECO4_FILLED)
