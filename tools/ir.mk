# ==============================================================================
# ir.mk : static IR drop in scan shift and MBIST
# ==============================================================================

IR_DIR     ?= $(RELEASE_DIR)/ir
IR_DEF     ?= $(RELEASE_DEF)
IR_NETLIST ?= $(RELEASE_V)
IR_SPEF    ?= $(VIEWS_DIR)/ttm_chip.spef
IR_CHAINS  ?= $(SCAN_CHAINS)
IR_SIGNOFF ?= build/signoff/$(RELEASE_NAME)/report.json

IR_THREADS     ?= 4
IR_SIM_THREADS ?= 3
IR_SCAN_SEED   ?= 1

# The limit is the sign-off's own, at the typical corner whose Liberty gives
# the power
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/ttm_chip.limits.toml)
IR_SUPPLY    := 1.2
IR_PADS      := VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss

ir_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
          $(foreach m,1P_512x32 1P_256x32 2P_256x32,$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_typ_1p20V_25C.lib)

# Windows of the dumps: the last 64 shifts at 40 ns, and 240 clk_core cycles
# of the second March element
IR_SHIFT_WINDOW_NS := 2560
IR_MBIST_START     := 600
IR_MBIST_CYCLES    := 240
IR_MBIST_WINDOW_NS := 2000

# The fault leaves out the TopMetal2 straps of VDD on the west, north and
# south edges, so the core ring takes VDD from the east edge alone, and the
# TopMetal2 stripes of VDD over the north half of the core, which then draws
# through TopMetal1 alone. At release 2.0's lower power the straps alone no
# longer take MBIST over the limit (1.49%, run 20).
IR_FAULT_MODE   ?= mbist
IR_FAULT_LAYER  ?= TopMetal2
IR_FAULT_BOX    ?= 270,340,350,2620 340,2597,2380,2700 340,250,2380,362 340,1480,2380,2597
IR_FAULT_STRAPS ?= 60

IR_TABLE := python3 flow/ir_table.py

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# One netlist run in folder $(1) of bench $(2), judged by the runner
ir_sim = timeout $(NETSIM_TIMEOUT) poppy sim -nospecify --threads $(IR_SIM_THREADS) --seed $(NETSIM_SEED) \
           -f tests/netlist/kit_models.f $(IR_NETLIST) -f $(1)/args.f tests/netlist/$(2).sv --top $(2) \
           > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_status; $(NETSIM) judge $(2) --out $(1)

# Random data shifted through every chain at 25 MHz on both clocks
define ir_shift_activity
	$(NETSIM) prepare-scan --netlist $(IR_NETLIST) --chains $(IR_CHAINS) --out $(1)/sim \
	  --random-seed $(IR_SCAN_SEED) --vcd $(1)/sim/dump.vcd > $(1)/prepare.log
	$(call ir_sim,$(1)/sim,scan_tb)
	$(IR_TABLE) activity $(1)/sim/dump.vcd $(1)/activity.vcd --window-ns $(IR_SHIFT_WINDOW_NS)
	rm -f $(1)/sim/dump.vcd
endef

# March C- on all twelve macros at 120 MHz
define ir_mbist_activity
	$(NETSIM) prepare-mbist --netlist $(IR_NETLIST) --out $(1)/sim --vcd $(1)/sim/dump.vcd \
	  --vcd-start $(IR_MBIST_START) --vcd-cycles $(IR_MBIST_CYCLES)
	$(call ir_sim,$(1)/sim,mbist_tb)
	$(IR_TABLE) activity $(1)/sim/dump.vcd $(1)/activity.vcd --window-ns $(IR_MBIST_WINDOW_NS)
	rm -f $(1)/sim/dump.vcd
endef

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# Mode $(1) on the layout $(2), with the activity and results in folder $(3),
# on the nets and pads $(4)
ir_run = IR_LEFS="$(ECO_LEFS)" IR_LIBS="$(ir_libs)" IR_DEF=$(2) IR_SPEF=$(IR_SPEF) \
  IR_SDC=constraints/ttm_$(1).sdc IR_MODE=$(1) IR_VCD=$(3)/activity.vcd \
  IR_SCOPE=$(if $(filter shift,$(1)),scan_tb,mbist_tb)/u_chip IR_SUPPLY=$(IR_SUPPLY) \
  IR_PADS="$(4)" IR_OUT=$(3)/result.txt \
  openroad -exit -no_init -threads $(IR_THREADS) flow/ir_modes.tcl > $(3)/ir.log 2>&1 \
  || { grep -E '^FAIL|Error' $(3)/ir.log; exit 1; }

ir_table_args = --limit $(IR_LIMIT_PCT) --supply $(IR_SUPPLY)

.PHONY: ir-modes ir-modes-fault ir-inputs

# Missing inputs fail here rather than in a tool, and none is rebuilt
ir-inputs:
	@for file in $(IR_DEF) $(IR_NETLIST) $(IR_SPEF) $(IR_CHAINS) $(ECO_LEFS) $(ir_libs); do \
	  test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; \
	done
	@test -n "$(IR_LIMIT_PCT)" || { echo "FAIL no ir_drop_pct in signoff/ttm_chip.limits.toml"; exit 1; }

ir-modes: ir-inputs
	@test -s $(IR_SIGNOFF) || { echo "FAIL no sign-off report $(IR_SIGNOFF) for the func row"; exit 1; }
	$(IR_TABLE) self-test
	rm -rf $(IR_DIR)/shift $(IR_DIR)/mbist $(IR_DIR)/ir_modes.rpt
	mkdir -p $(IR_DIR)/shift $(IR_DIR)/mbist
	$(call ir_shift_activity,$(IR_DIR)/shift)
	$(call ir_mbist_activity,$(IR_DIR)/mbist)
	$(call ir_run,shift,$(IR_DEF),$(IR_DIR)/shift,$(IR_PADS))
	$(call ir_run,mbist,$(IR_DEF),$(IR_DIR)/mbist,$(IR_PADS))
	$(IR_TABLE) table $(ir_table_args) --signoff $(IR_SIGNOFF) --out $(IR_DIR)/ir_modes.rpt \
	  $(IR_DIR)/shift $(IR_DIR)/mbist

# The straps left out must drive the drop over the limit, and the table must
# fail for that
ir-modes-fault: ir-inputs
	rm -rf $(IR_DIR)/fault
	mkdir -p $(IR_DIR)/fault
	$(call ir_$(IR_FAULT_MODE)_activity,$(IR_DIR)/fault)
	$(IR_TABLE) strip $(IR_DEF) $(IR_DIR)/fault/ttm_chip.def --net VDD --layer $(IR_FAULT_LAYER) \
	  --box $(IR_FAULT_BOX) --at-least $(IR_FAULT_STRAPS)
	$(call ir_run,$(IR_FAULT_MODE),$(IR_DIR)/fault/ttm_chip.def,$(IR_DIR)/fault,$(wordlist 1,2,$(IR_PADS)))
	rm -f $(IR_DIR)/fault/ttm_chip.def
	if $(IR_TABLE) table $(ir_table_args) --nets VDD --out $(IR_DIR)/fault/ir_fault.rpt $(IR_DIR)/fault \
	  > $(IR_DIR)/fault/table.log 2>&1; then \
	  cat $(IR_DIR)/fault/table.log; echo "IR table missed the straps left out"; exit 1; fi
	cat $(IR_DIR)/fault/table.log
	grep -q '^FAIL $(IR_FAULT_MODE) VDD: .* over the limit' $(IR_DIR)/fault/table.log \
	  || { echo "IR table failed, but not for the drop on VDD"; exit 1; }
	echo "IR table caught the straps left out"

# Current of each supply pad in the sign-off's own analysis of the workload
PAD_CURRENTS_IR ?= build/signoff/$(RELEASE_NAME)/ir

.PHONY: pad-currents

pad-currents:
	python3 flow/pad_currents.py --self-test
	mkdir -p $(IR_DIR)
	python3 flow/pad_currents.py $(IR_DEF) $(PAD_CURRENTS_IR) --out $(IR_DIR)/pad_currents.rpt
