# ==============================================================================
# eqcheck.mk : netlists of the flow against the RTL in eqcheck
# ==============================================================================

EQCHECK         ?= eqcheck
EQ_DIR          ?= build/eq
EQ_THREADS      ?= 8
EQ_BUDGET       ?= 600
EQ_FAULT_REG    ?= u_core/u_host/irq
EQ_FAULT_BUDGET ?= 300

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)

# The kit's pad library gives way to pads.lib, in the same place of the list
EQ_LIBS    = $(foreach lib,$(SLOW_LIBS),$(if $(findstring /sg13g2_io_,$(lib)),$(realpath tools/eq/pads.lib),$(lib)))
EQ_LIBERTY = $(subst $(eq_space),$(eq_comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))

# Job file $(2) in folder $(1) for netlist $(3), with its results in $(4)
# and a wall budget of $(5) s
eq_job = sed -e "s|@NETLIST@|$(3)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" \
           -e "s|@OUT@|$(4)|g" -e "s|@BUDGET@|$(5)|" tools/eq/job.yaml.in > $(1)/$(2)

# ------------------------------------------------------------------------------
# Reference and run folder
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each run works in the real folder with its inputs in in/.
define eq_prepare
	rm -rf $(1) && mkdir -p $(1)/in $(1)/out $(1)/out_fault
	$(GATESYN) ref --top ttm_chip $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --all-boxes --three-state \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@echo "reference findings that golden_x: dont_care covers:"
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(1)/in/findings.txt || echo "  none"
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(call eq_job,$(1),job.yaml,in/net.v,out,$(EQ_BUDGET))
	$(call eq_job,$(1),job_fault.yaml,in/fault.v,out_fault,$(EQ_FAULT_BUDGET))
endef

# ------------------------------------------------------------------------------
# Proof and planted fault
# ------------------------------------------------------------------------------

# The proof has to end in exit 0. The planted fault, an inverter before the
# register of $(EQ_FAULT_REG), has to end in exit 1, a difference found.
define eq_run
	@cd "$$(realpath $(1))"; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > out/run.log 2>&1; status=$$?; \
	  echo "eqcheck $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	  { grep -h 'Verdict' out/run.log || tail -5 out/run.log; } | cut -c1-600; \
	  exit $$status
	python3 tools/eq/plant_fault.py $(1)/in/net.v $(1)/in/fault.v $(EQ_FAULT_REG)
	@cd "$$(realpath $(1))"; start=$$(date +%s); \
	  $(EQCHECK) --config job_fault.yaml > out_fault/run.log 2>&1; status=$$?; \
	  echo "eqcheck $(1) with the planted fault: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  { grep -h 'Verdict\|Found difference for' out_fault/run.log || tail -5 out_fault/run.log; } | cut -c1-300; \
	  test $$status -eq 1 || { echo "eqcheck missed the planted fault"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eqcheck-synth eqcheck-place

eqcheck-synth: $(SYNTH_DIR)/ttm_chip.v
	$(call eq_prepare,$(EQ_DIR)/synth)
	cp $(SYNTH_DIR)/ttm_chip.v $(EQ_DIR)/synth/in/net.v
	$(call eq_run,$(EQ_DIR)/synth)

# The placed netlist is written from the database that routing goes on from
eqcheck-place: $(ORFS_RESULTS)/3_place.odb
	$(call eq_prepare,$(EQ_DIR)/place)
	PLACE_ODB=$(ORFS_RESULTS)/3_place.odb NETLIST_OUT=$(abspath $(EQ_DIR)/place/in/net.v) \
	  $(LAYPNR) -exit -no_init tools/eq/place_netlist.tcl > $(EQ_DIR)/place/netlist.log 2>&1 \
	  || { tail -5 $(EQ_DIR)/place/netlist.log; exit 1; }
	$(call eq_run,$(EQ_DIR)/place)

# Names that the landing checks and the README use
.PHONY: equivalence equivalence-synth

equivalence: eqcheck-place

equivalence-synth: eqcheck-synth
