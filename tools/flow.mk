# ==============================================================================
# flow.mk : synthesis by gatesyn and layout by laypnr in ORFS
# ==============================================================================
# Included from the top Makefile. Each stage reruns when the content of its
# inputs changes (flow/stamp.py), whatever their dates.

FLOW_BUILD   := build/flow
SYNTH_DIR    := $(FLOW_BUILD)/synth
STAMP_DIR    := $(FLOW_BUILD)/stamps
ORFS_WORK    := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/base
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/ttm_chip/base
PLACED_DEF   := $(FLOW_BUILD)/ttm_chip_placed.def
SCAN_CHAINS  := $(FLOW_BUILD)/scan_chains.txt

GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
STAMP   := python3 flow/stamp.py

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Sources in the order of design.json; RTL_FILES on the command line overrides
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The flow's own SDC leaves the test pins free; a clock-only file stands in
# until the constraints exist
FLOW_SDC ?= $(firstword $(wildcard constraints/ttm_flow.sdc constraints/ttm_func.sdc) \
                        $(FLOW_BUILD)/clocks.sdc)
SDC_SOURCES := $(wildcard constraints/*.sdc constraints/*.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach m,1P_512x32 1P_256x32 2P_256x32, \
                  $(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

FLOORPLAN_HOOKS := flow/config.mk flow/pre_floorplan.tcl flow/pad_ring.tcl flow/tracks.tcl \
                   flow/fastroute.tcl flow/post_floorplan.tcl flow/notch.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/groups.tcl flow/rows.tcl flow/pdn.tcl \
                   flow/supply_straps.tcl
PLACE_HOOKS     := flow/config.mk flow/scan_stitch.tcl flow/scan_order.py flow/post_place.tcl

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1) $(shell $(LAYPNR) -version 2>&1 | head -1)

# ------------------------------------------------------------------------------
# ORFS
# ------------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(ORFS_WORK) \
         OPENROAD_EXE=$(LAYPNR) \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/ttm_chip.v \
         SDC_FILE=$(ORFS_RESULTS)/1_2_yosys.sdc \
         PLACED_DEF=$(CURDIR)/$(PLACED_DEF) \
         SCAN_CHAINS=$(abspath $(SCAN_CHAINS))

.PHONY: FORCE
FORCE:

# Runs one ORFS target into a log of its own and shows the tail on failure
define run_orfs
	$(ORFS) $(1) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/clocks.sdc:
	mkdir -p $(dir $@)
	printf '%s\n' \
	  'create_clock -name clk_core -period 8.333 [get_ports clk_core]' \
	  'create_clock -name clk_adc  -period 50.0  [get_ports clk_adc]' \
	  'create_clock -name tck      -period 100.0 [get_ports tck]' > $@

$(STAMP_DIR)/synth.sha: FORCE | $(FLOW_SDC)
	@test -n "$(RTL_FILES)" || { echo "No RTL: design.json lists no files"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(RTL_FILES) $(FLOW_SDC) $(SDC_SOURCES) $(SLOW_LIBS) \
	  -t "$(RTL_FILES)" -t "$(TOOL_VERSIONS)"

$(SYNTH_DIR)/ttm_chip.v: $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl layout $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log || true
	$(GATESYN) tools/synth.tcl units $(SYNTH_DIR)/units $(FLOW_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
	python3 tools/unit_counts.py $(SYNTH_DIR)/units/ttm_chip.v $(SYNTH_DIR)/unit_counts.rpt $(SLOW_LIBS)

# ORFS takes the netlist as it stands and reads the SDC from its own folder
$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_DIR)/ttm_chip.v
	mkdir -p $(ORFS_RESULTS)
	cp $< $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run_orfs,do-1_synth)

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

$(STAMP_DIR)/floorplan.sha: FORCE | $(SYNTH_DIR)/ttm_chip.v
	@$(STAMP) $@ $(SYNTH_DIR)/ttm_chip.v $(FLOW_SDC) $(SDC_SOURCES) $(FLOORPLAN_HOOKS) \
	  -t "$(TOOL_VERSIONS)"

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha | $(ORFS_RESULTS)/1_synth.odb
	$(call run_orfs,do-floorplan)

$(STAMP_DIR)/place.sha: FORCE | $(STAMP_DIR)/floorplan.sha
	@$(STAMP) $@ $(STAMP_DIR)/floorplan.sha $(PLACE_HOOKS)

$(ORFS_RESULTS)/3_place.odb: $(STAMP_DIR)/place.sha | $(ORFS_RESULTS)/2_floorplan.odb
	$(call run_orfs,do-place)
	test -s $(PLACED_DEF) && test -s $(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Checks after placement
# ------------------------------------------------------------------------------

# Unconstrained ends, SDC lines that match nothing, placement and supplies
CHECK_PLACE = RESULTS_DIR=$(ORFS_RESULTS) LOG_DIR=$(ORFS_LOGS) FLOW_SDC=$(abspath $(FLOW_SDC)) \
              SYNTH_LOG=$(SYNTH_DIR)/synth.log $(LAYPNR) -exit -no_init flow/check_place.tcl

.PHONY: check-place
check-place: $(ORFS_RESULTS)/3_place.odb
	$(CHECK_PLACE) > $(FLOW_BUILD)/check_place.log 2>&1 \
	  || { grep -E '^FAIL|CHECK|Error' $(FLOW_BUILD)/check_place.log; exit 1; }
	grep 'CHECK PASS' $(FLOW_BUILD)/check_place.log

# Each planted fault must make the check fail, and for that fault
.PHONY: check-place-faults
check-place-faults: $(ORFS_RESULTS)/3_place.odb
	for fault in sdc:sdc unconstrained:timing macro:macro supply:supply; do \
	  name=$${fault%%:*}; log=$(FLOW_BUILD)/check_place_$$name.log; \
	  if CHECK_FAULT=$$name $(CHECK_PLACE) > $$log 2>&1; then \
	    echo "check-place missed the fault $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL $${fault#*:}:" $$log \
	    || { echo "check-place failed on the fault $$name, but not for it"; exit 1; }; \
	  echo "check-place caught the fault $$name"; \
	done

# Slow-corner timing of the placed design under a sign-off mode's SDC
TIMING_SDC ?= constraints/ttm_func.sdc

.PHONY: timing
timing: $(ORFS_RESULTS)/3_place.odb
	RESULTS_DIR=$(ORFS_RESULTS) TIMING_SDC=$(abspath $(TIMING_SDC)) \
	  REPORT_FILE=$(FLOW_BUILD)/place_timing.rpt \
	  $(LAYPNR) -exit -no_init flow/report_timing.tcl > $(FLOW_BUILD)/place_timing.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place_timing.log; exit 1; }
	head -8 $(FLOW_BUILD)/place_timing.rpt

# Trial global route of the placed design, for the floorplan's routability
.PHONY: route-estimate
route-estimate: $(ORFS_RESULTS)/3_place.odb
	RESULTS_DIR=$(ORFS_RESULTS) CONGESTION_REPORT=$(CURDIR)/$(FLOW_BUILD)/congestion.rpt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYPNR) -exit -no_init -threads 4 flow/route_estimate.tcl > $(FLOW_BUILD)/route_estimate.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route_estimate.log; exit 1; }
	grep -A9 '^Layer  *Resource  *Demand' $(FLOW_BUILD)/route_estimate.log
	grep -E 'GRT-9010|GRT-9011' $(FLOW_BUILD)/route_estimate.log | tail -2

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------
# Each stage starts from the saved database of the one before and reruns when
# the content of its hooks or of the earlier stages changes.

FINAL_DIR   := $(FLOW_BUILD)/final
ROUTE_CORES ?= 8

CTS_HOOKS   := flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/stage_report.tcl
GRT_HOOKS   := flow/config.mk flow/pre_route.tcl flow/post_grt.tcl flow/stage_report.tcl
ROUTE_HOOKS := flow/config.mk
FINAL_HOOKS := flow/config.mk flow/port_pins.tcl

.PHONY: cts grt route final gds

cts: $(ORFS_RESULTS)/4_cts.odb

grt: $(ORFS_RESULTS)/5_1_grt.odb

route: $(ORFS_RESULTS)/5_route.odb

final: $(ORFS_RESULTS)/6_final.odb

gds: $(FINAL_DIR)/ttm_chip.gds

$(STAMP_DIR)/cts.sha: FORCE | $(STAMP_DIR)/place.sha
	@$(STAMP) $@ $(STAMP_DIR)/place.sha $(CTS_HOOKS)

$(ORFS_RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sha | $(ORFS_RESULTS)/3_place.odb
	$(call run_orfs,do-cts)

$(STAMP_DIR)/grt.sha: FORCE | $(STAMP_DIR)/cts.sha
	@$(STAMP) $@ $(STAMP_DIR)/cts.sha $(GRT_HOOKS)

$(ORFS_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/grt.sha | $(ORFS_RESULTS)/4_cts.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt > $(FLOW_BUILD)/do-grt.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/do-grt.log; exit 1; }
	grep -E 'GRT-0096|GRT-0011|GRT-0012' $(FLOW_BUILD)/do-grt.log | tail -3 || true

# Detailed routing, then the fill cells
$(STAMP_DIR)/route.sha: FORCE | $(STAMP_DIR)/grt.sha
	@$(STAMP) $@ $(STAMP_DIR)/grt.sha $(ROUTE_HOOKS)

$(ORFS_RESULTS)/5_route.odb: $(STAMP_DIR)/route.sha | $(ORFS_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(FLOW_BUILD)/do-route.log 2>&1 || { tail -30 $(FLOW_BUILD)/do-route.log; exit 1; }

# Final database, DEF and netlist. laypnr's extraction takes each signal pad
# net for open, since the pad's pin meets its bond pad with no wire between
# them, and then keeps no parasitics at all: the final report times on the
# global route's estimate, and sign-off extracts on its own.
# The hook that moves the signal ports onto Metal5 is named here rather than
# in flow/config.mk, whose content stamps every stage from the floorplan on.
$(STAMP_DIR)/final.sha: FORCE | $(STAMP_DIR)/route.sha
	@$(STAMP) $@ $(STAMP_DIR)/route.sha $(FINAL_HOOKS)

$(ORFS_RESULTS)/6_final.odb: $(STAMP_DIR)/final.sha | $(ORFS_RESULTS)/5_route.odb
	$(ORFS) RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-finish \
	  > $(FLOW_BUILD)/do-finish.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/do-finish.log; exit 1; }

# ------------------------------------------------------------------------------
# Hold ECO on the routed database
# ------------------------------------------------------------------------------
# The routed design is extracted by OpenROAD, since laypnr's extraction keeps
# no parasitics here, and laypnr repairs hold on those parasitics, places the
# new cells and routes their nets. The result is a routed database of the
# variant eco, whose final report and GDS ORFS writes as for the base.

# RC corners of the sign-off: the nominal extraction with its capacitance 12%
# higher for the slow corner and 12% lower for the fast one. The kit's
# maximum and minimum rule sets are no such pair, since both give over twice
# the nominal capacitance on this layout.
RC_FACTOR_max := 1.12
RC_FACTOR_min := 0.88

ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ttm_chip/eco
ECO_DIR     := $(FLOW_BUILD)/eco
ECO_HOOKS   := flow/config.mk flow/eco.tcl flow/extract.tcl flow/stage_report.tcl tools/eco_wiring.tcl \
               $(SDC_SOURCES)
ECO_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(foreach m,1P_512x32 1P_256x32 2P_256x32,$(SRAM_DIR)/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
ECO_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach m,1P_512x32 1P_256x32 2P_256x32, \
                   $(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)
ECO_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach m,1P_512x32 1P_256x32 2P_256x32, \
                   $(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

# laypnr's hold repair also pads ends that already meet the margin (run 09:
# 432 buffers for 11 ends): -hold_missed_only keeps it to the ends that miss
ECO_REPAIR_OPTIONS := -hold_missed_only

# Settings that ORFS reads from flow/config.mk, for the ECO run outside it
ECO_SETTINGS := $(foreach name,ECO_HOLD_MARGIN FILL_CELLS, \
                  $(name)="$(shell sed -n 's/^export $(name) *= *//p' flow/config.mk)")

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.odb

$(STAMP_DIR)/eco.sha: FORCE | $(STAMP_DIR)/final.sha
	@$(STAMP) $@ $(STAMP_DIR)/final.sha $(ECO_HOOKS) -t "$(ECO_REPAIR_OPTIONS) $(RC_FACTOR_max) $(RC_FACTOR_min)"

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco.sha | $(ORFS_RESULTS)/6_final.odb
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	for rc in max min; do \
	  LEF_FILES="$(ECO_LEFS)" EXTRACT_DEF=$(ORFS_RESULTS)/6_final.def RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    RC_CAP_FACTOR=$$(case $$rc in max) echo $(RC_FACTOR_max);; min) echo $(RC_FACTOR_min);; esac) \
	    SPEF_FILE=$(ECO_DIR)/routed_$$rc.spef openroad -exit -no_init flow/extract.tcl \
	    > $(ECO_DIR)/extract_$$rc.log 2>&1 & \
	done; wait; \
	for rc in max min; do \
	  grep -q '^\*D_NET' $(ECO_DIR)/routed_$$rc.spef 2>/dev/null || { tail -20 $(ECO_DIR)/extract_$$rc.log; exit 1; }; \
	done
	$(ECO_SETTINGS) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	  ECO_INPUT=$(ORFS_RESULTS)/6_final.odb ECO_SPEF_SLOW=$(ECO_DIR)/routed_max.spef ECO_SPEF_FAST=$(ECO_DIR)/routed_min.spef \
	  ECO_OUTPUT=$@.new ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt TTM_FLOW_SDC=$(CURDIR)/constraints/ttm_flow.sdc \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_CORES) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^TTM eco|FLW-0971' $(ECO_DIR)/eco.log
	ECO_OUTPUT=$@.new $(LAYPNR) -exit -no_init tools/eco_wiring.tcl > $(ECO_DIR)/wiring.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/wiring.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco RCX_RULES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/port_pins.tcl do-6_report \
	  > $(FLOW_BUILD)/do-finish-eco.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/do-finish-eco.log; exit 1; }

# ------------------------------------------------------------------------------
# Seal ring, GDS and the files of sign-off
# ------------------------------------------------------------------------------

IHP_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE    := $(shell sed -n 's/^export DIE_AREA *= *0 0 \([0-9.]*\) \([0-9.]*\)$$/\1 \2/p' flow/config.mk)

# The seal ring cell lays its width along y, so the die's sizes are swapped
$(FINAL_DIR)/sealring.gds: $(STAMP_DIR)/final.sha
	mkdir -p $(FINAL_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(IHP_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(IHP_KLAYOUT)/tech/scripts/sealring.py -rd width=$(word 2,$(DIE_SIZE)) \
	  -rd height=$(word 1,$(DIE_SIZE)) -rd output=$(abspath $@) > $(FINAL_DIR)/sealring.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/sealring.log; exit 1; }

# The GDS is streamed from ORFS's own DEF, whose folder its LEF paths count from
$(FINAL_DIR)/ttm_chip.gds: $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/sealring.gds
	$(ORFS) FLOW_VARIANT=eco SEAL_GDS=$(abspath $(FINAL_DIR)/sealring.gds) do-gds \
	  > $(FLOW_BUILD)/do-gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/do-gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/ttm_chip.def
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/ttm_chip.v

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Activ, GatPoly and metal fill go into the GDS alone: in the top cell, and
# inside the notch in the cell ttm_notch_fill. The result must pass
# check_fill.py before it takes the place of the last one.
# The notch is passed in die coordinates, from the core's origin and
# CORE_NOTCH.

FILLED_GDS  := $(FINAL_DIR)/ttm_chip_filled.gds
FILL_JOBS   ?= 8
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
NOTCH_BOX   := $(shell awk '/^export CORE_AREA /{x = $$4; y = $$5} \
                 /^export CORE_NOTCH /{print x + $$4, y + $$5, x + $$6, y + $$7}' flow/config.mk)

.PHONY: fill check-fill
fill: $(FILLED_GDS)

$(STAMP_DIR)/fill.sha: FORCE | $(FINAL_DIR)/ttm_chip.gds
	@$(STAMP) $@ $(FINAL_DIR)/ttm_chip.gds flow/fill.py flow/check_fill.py -t "$(NOTCH_BOX)"

$(FILLED_GDS): $(STAMP_DIR)/fill.sha
	@test -n "$(NOTCH_BOX)" || { echo "No CORE_AREA or CORE_NOTCH in flow/config.mk"; exit 1; }
	$(FILL_PYTHON) flow/fill.py $(FINAL_DIR)/ttm_chip.gds $@.new --notch $(NOTCH_BOX) --jobs $(FILL_JOBS) \
	  --report $(FINAL_DIR)/fill.rpt > $(FLOW_BUILD)/fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/fill.log; exit 1; }
	$(FILL_PYTHON) flow/check_fill.py --notch $(NOTCH_BOX) $(FINAL_DIR)/ttm_chip.gds $@.new
	mv $@.new $@
	cat $(FINAL_DIR)/fill.rpt

# Each planted fault must make the fill check fail, and for that fault
check-fill: $(FILLED_GDS)
	$(FILL_PYTHON) flow/check_fill.py --self-test --notch $(NOTCH_BOX) $(FINAL_DIR)/ttm_chip.gds $(FILLED_GDS)

# Routed layout of the release and its congestion map, committed with the
# runs
.PHONY: route-picture
route-picture: $(RELEASE_DEF) flow/route_picture.tcl
	PICTURE_DEF=$(abspath $(RELEASE_DEF)) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  ROUTED_PNG=$(abspath runs/ttm_chip_routed.png) CONGESTION_PNG=$(abspath runs/ttm_chip_congestion.png) \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit -no_init flow/route_picture.tcl \
	  > $(FLOW_BUILD)/route_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/route_picture.log; exit 1; }
