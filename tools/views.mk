# ==============================================================================
# views.mk : hand-off views of the routed chip
# ==============================================================================

# The views are those of the current release's layout
VIEWS_DIR    := $(RELEASE_DIR)/views
VIEWS_LOGS   := $(VIEWS_DIR)/logs
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_JOBS   ?= 4

FINAL_ODB := $(RELEASE_ODB)
FINAL_DEF := $(RELEASE_DEF)
FINAL_V   := $(RELEASE_V)

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift capture mbist jtag

LAYPNR_VERSION   = $(shell $(LAYPNR) -version 2>&1 | head -1)
OPENROAD_VERSION = $(shell openroad -version 2>&1 | head -1)

# ------------------------------------------------------------------------------
# Libraries per corner
# ------------------------------------------------------------------------------

IO_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEW_MACROS := 1P_512x32 1P_256x32 2P_256x32

CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ  := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
PAD_CORNER_slow  := slow_1p08V_3p0V_125C
PAD_CORNER_typ   := typ_1p2V_3p3V_25C
PAD_CORNER_fast  := fast_1p32V_3p6V_m40C

# The kit has no SRAM library at -40 C, so the fast corner takes the -55 C one
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
            $(IO_LIB_DIR)/sg13g2_io_$(PAD_CORNER_$(1)).lib \
            $(foreach macro,$(VIEW_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(macro)_c2_bm_bist_$(SRAM_CORNER_$(1)).lib)

# ------------------------------------------------------------------------------
# Layout and constraint inputs
# ------------------------------------------------------------------------------

VIEW_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach macro,$(VIEW_MACROS),$(SRAM_DIR)/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)
VIEW_RCX  := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# RC corners as in tools/flow.mk, one SPEF each beside the nominal one
RC_CORNERS    := max min
SPEF_slow     := $(VIEWS_DIR)/ttm_chip_max.spef
SPEF_typ      := $(VIEWS_DIR)/ttm_chip.spef
SPEF_fast     := $(VIEWS_DIR)/ttm_chip_min.spef

view_sdc = constraints/ttm_$(1).sdc constraints/ttm_clocks.tcl constraints/ttm_ports.tcl \
           constraints/ttm_crossings.tcl

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ttm_chip_$(corner).lib)
VIEW_SDCS   := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ttm_chip_$(mode).sdc)
VIEW_SPEFS  := $(VIEWS_DIR)/ttm_chip.spef $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/ttm_chip_$(rc).spef)
VIEW_FILES  := $(VIEWS_DIR)/ttm_chip.lef $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS) \
               $(VIEWS_DIR)/ttm_chip.v $(VIEWS_DIR)/ttm_chip.gds

MODEL_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_STAMPS)/model_$(corner).sha)
SPEF_STAMPS  := $(foreach rc,$(RC_CORNERS),$(VIEWS_STAMPS)/spef_$(rc).sha)
SDC_STAMPS   := $(foreach mode,$(VIEW_MODES),$(VIEWS_STAMPS)/sdc_$(mode).sha)

# Stops on the first file of $(1) that is missing or empty
views_present = @for file in $(1); do \
                  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
                done

# Runs $(2) into log $(1), shows its tail on failure and its time on success
views_run = @start=$$(date +%s); \
            $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
            echo "views: $(1) in $$(( $$(date +%s) - start )) s"

.PHONY: views views-files

# The files are built by a make of their own, so that at most VIEWS_JOBS
# single-threaded tool runs share the machine whatever -j the caller gave
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files
	$(call views_present,$(VIEW_FILES))
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

views-files: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
# The built results are named only inside the stamps, never as prerequisites,
# so that no layout stage can start from here.

$(VIEWS_STAMPS)/layout.sha: FORCE
	$(call views_present,$(FINAL_ODB))
	@$(STAMP) $@ $(FINAL_ODB) -t "$(LAYPNR_VERSION)"

$(VIEWS_STAMPS)/spef.sha: FORCE
	$(call views_present,$(FINAL_DEF) $(VIEW_LEFS) $(VIEW_RCX))
	@$(STAMP) $@ $(FINAL_DEF) $(VIEW_LEFS) $(VIEW_RCX) flow/extract.tcl -t "$(OPENROAD_VERSION)"

$(SPEF_STAMPS): $(VIEWS_STAMPS)/spef_%.sha: FORCE
	$(call views_present,$(FINAL_DEF) $(VIEW_LEFS) $(VIEW_RCX))
	@$(STAMP) $@ $(FINAL_DEF) $(VIEW_LEFS) $(VIEW_RCX) flow/extract.tcl -t "$(OPENROAD_VERSION) $(RC_FACTOR_$*)"

$(VIEWS_STAMPS)/lef.sha: FORCE | $(VIEWS_STAMPS)/layout.sha
	@$(STAMP) $@ $(VIEWS_STAMPS)/layout.sha tools/views_abstract.tcl

$(MODEL_STAMPS): $(VIEWS_STAMPS)/model_%.sha: FORCE | $(VIEWS_STAMPS)/layout.sha $(VIEW_SPEFS)
	$(call views_present,$(call view_libs,$*))
	@$(STAMP) $@ $(VIEWS_STAMPS)/layout.sha $(SPEF_$*) tools/views_model.tcl \
	  $(call view_sdc,func) $(call view_libs,$*)

$(SDC_STAMPS): $(VIEWS_STAMPS)/sdc_%.sha: FORCE | $(VIEWS_STAMPS)/layout.sha
	@$(STAMP) $@ $(VIEWS_STAMPS)/layout.sha tools/views_sdc.tcl $(call view_sdc,$*) $(call view_libs,slow)

$(VIEWS_STAMPS)/netlist.sha: FORCE
	$(call views_present,$(FINAL_V))
	@$(STAMP) $@ $(FINAL_V)

$(VIEWS_STAMPS)/gds.sha: FORCE
	$(call views_present,$(RELEASE_GDS))
	@$(STAMP) $@ $(RELEASE_GDS)

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/ttm_chip.lef: $(VIEWS_STAMPS)/lef.sha
	mkdir -p $(VIEWS_LOGS)
	$(call views_run,abstract,FINAL_ODB=$(FINAL_ODB) VIEW_LEF=$(abspath $@.new) \
	  $(LAYPNR) -threads 1 -exit -no_init tools/views_abstract.tcl)
	$(call views_present,$@.new)
	@pins=$$(sed -n '/^PINS /{s/^PINS \([0-9]*\) ;/\1/p;q}' $(FINAL_DEF)); \
	  found=$$(grep -c '^  PIN ' $@.new); \
	  test "$$found" = "$$pins" || { echo "views: the LEF has $$found pins, the DEF $$pins"; exit 1; }; \
	  echo "views: ttm_chip.lef has $$found pins"
	mv $@.new $@

# The pad nets are special nets of the DEF with no wire between the pad and
# its bond pad, so the SPEF holds a net for each regular net of the DEF
views_check_spef = @nets=$$(sed -n '/^NETS /{s/^NETS \([0-9]*\) ;/\1/p;q}' $(FINAL_DEF)); \
  found=$$(grep -c '^\*D_NET ' $(1)); \
  test "$$found" = "$$nets" || { echo "views: $(notdir $(2)) has $$found nets, the DEF $$nets"; exit 1; }; \
  echo "views: $(notdir $(2)) has $$found nets"

$(VIEWS_DIR)/ttm_chip.spef: $(VIEWS_STAMPS)/spef.sha
	mkdir -p $(VIEWS_LOGS)
	$(call views_run,extract,LEF_FILES="$(VIEW_LEFS)" EXTRACT_DEF=$(abspath $(FINAL_DEF)) \
	  RCX_RULES=$(VIEW_RCX) SPEF_FILE=$(abspath $@.new) \
	  openroad -threads 1 -exit -no_init flow/extract.tcl)
	$(call views_present,$@.new)
	$(call views_check_spef,$@.new,$@)
	mv $@.new $@

$(filter-out $(VIEWS_DIR)/ttm_chip.spef,$(VIEW_SPEFS)): $(VIEWS_DIR)/ttm_chip_%.spef: $(VIEWS_STAMPS)/spef_%.sha
	mkdir -p $(VIEWS_LOGS)
	$(call views_run,extract_$*,LEF_FILES="$(VIEW_LEFS)" EXTRACT_DEF=$(abspath $(FINAL_DEF)) \
	  RCX_RULES=$(VIEW_RCX) RC_CAP_FACTOR=$(RC_FACTOR_$*) SPEF_FILE=$(abspath $@.new) \
	  openroad -threads 1 -exit -no_init flow/extract.tcl)
	$(call views_present,$@.new)
	$(call views_check_spef,$@.new,$@)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Timing models and constraints
# ------------------------------------------------------------------------------

$(VIEW_MODELS): $(VIEWS_DIR)/ttm_chip_%.lib: $(VIEWS_STAMPS)/model_%.sha
	mkdir -p $(VIEWS_LOGS)
	$(call views_run,model_$*,VIEW_LIBS="$(call view_libs,$*)" FINAL_ODB=$(FINAL_ODB) \
	  VIEW_SDC=$(abspath constraints/ttm_func.sdc) SIGNOFF_MODE=func \
	  VIEW_SPEF=$(abspath $(SPEF_$*)) VIEW_CORNER=$* VIEW_MODEL=$(abspath $@.new) \
	  $(LAYPNR) -threads 1 -exit -no_init tools/views_model.tcl)
	$(call views_present,$@.new)
	@pins=$$(grep -c '^ *pin("' $@.new); supplies=$$(grep -c '^ *pg_pin("' $@.new); \
	  test "$$pins" = 54 && test "$$supplies" = 4 \
	    || { echo "views: the $* model has $$pins pins and $$supplies supplies, not 54 and 4"; exit 1; }
	mv $@.new $@

$(VIEW_SDCS): $(VIEWS_DIR)/ttm_chip_%.sdc: $(VIEWS_STAMPS)/sdc_%.sha
	mkdir -p $(VIEWS_LOGS)
	$(call views_run,sdc_$*,VIEW_LIBS="$(call view_libs,slow)" FINAL_ODB=$(FINAL_ODB) \
	  VIEW_SDC=$(abspath constraints/ttm_$*.sdc) SIGNOFF_MODE=$* VIEW_MODE_SDC=$(abspath $@.new) \
	  $(LAYPNR) -threads 1 -exit -no_init tools/views_sdc.tcl)
	$(call views_present,$@.new)
	@test "$$(grep -c '^create_clock ' $@.new)" = 3 || { echo "views: the $* SDC lacks its clocks"; exit 1; }
	mv $@.new $@

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/ttm_chip.v: $(VIEWS_STAMPS)/netlist.sha
	cp $(FINAL_V) $@.new
	$(call views_present,$@.new)
	mv $@.new $@

$(VIEWS_DIR)/ttm_chip.gds: $(VIEWS_STAMPS)/gds.sha
	cp $(RELEASE_GDS) $@.new
	$(call views_present,$@.new)
	mv $@.new $@
