# ==============================================================================
# patterns.mk : scan capture patterns of the routed netlist in poppy
# ==============================================================================

# The reference is the placed netlist with the MEN hold of release 2.2 and the
# epoch and drop-flag gates of release 2.4 written in, since those ECOs are
# made after routing. The bench runs MBIST before the
# first load, so every SRAM word and read output holds known data. The only
# bits masked are the read registers that capture a two-port bank's port A
# after a same-word read and write, which the reference marks unknown.
PATTERN_SET          ?= tests/cases/scan_patterns/patterns.txt
PATTERN_DIR          ?= $(NETSIM_DIR)/patterns
PATTERN_REFERENCE    ?= $(NETLIST_REFERENCE)
PATTERN_DEF          ?= $(RELEASE_DEF)
PATTERN_CORNERS      ?= slow fast
PATTERN_TIMED_SELECT ?=
# With the MEN hold no capture of the 68 patterns reads a word that is being
# written, so the collision marking masks none of their bits
PATTERN_MASK_LIMIT   ?= 0
PATTERN_STUCK        ?= u_core/u_capture/u_mixer/acc[0]$$_DFF_PN0_:0
PATTERN_TIMEOUT      ?= 600
PATTERN_TIMED_LIMIT  ?= 3600
PATTERN_CHECK_ROWS   ?= 10000
PATTERN_THREADS      ?= 4

# --raise-negative brings back the zero floor on the SRAMs' negative limits
PATTERN_SDF_OPTIONS  ?=
# SDF entries that a timed run may leave unapplied, by class
PATTERN_SDF_ACCEPTED ?= tests/netlist/sdf_unapplied.txt

# NETLIST keeps netlist.mk's synthesized default unless it is given, so the
# current release's routed netlist is the default here
PATTERN_NETLIST = $(if $(filter file default undefined,$(origin NETLIST)),$(NETLIST_FINAL),$(NETLIST))

PATTERNS      := python3 tests/netlist/patterns.py
POPPY_PATTERN  = poppy sim --seed $(NETSIM_SEED)

SDF_DELAY_slow := max
SDF_DELAY_fast := min

# Preparation of run $(1) on netlist $(2) with options $(3), from set $(4)
# or PATTERN_SET
pattern_prepare = mkdir -p $(PATTERN_DIR)/$(1) && $(PATTERNS) prepare --netlist $(2) --chains $(SCAN_CHAINS) \
                    --patterns $(or $(4),$(PATTERN_SET)) --models tests/netlist/kit_models.f --out $(PATTERN_DIR)/$(1) $(3) \
                    > $(PATTERN_DIR)/$(1)/prepare.log || { cat $(PATTERN_DIR)/$(1)/prepare.log; exit 1; }

# One run in folder $(1) with $(2) threads, a limit of $(3) s and options $(4)
pattern_run = timeout $(3) $(POPPY_PATTERN) --threads $(2) $(4) -f $(PATTERN_DIR)/$(1)/sources.f \
                tests/netlist/pattern_tb.sv --top pattern_tb > $(PATTERN_DIR)/$(1)/sim.log 2>&1; \
              echo $$? > $(PATTERN_DIR)/$(1)/exit_status

# Judge of run $(1) against reference $(2) with options $(3), showing the
# last $(4) lines of its report
pattern_judge = $(PATTERNS) judge --out $(PATTERN_DIR)/$(1) --reference $(PATTERN_DIR)/$(2) $(3) \
                  > $(PATTERN_DIR)/$(1)/judge.log 2>&1; status=$$?; tail -n $(4) $(PATTERN_DIR)/$(1)/judge.log; \
                exit $$status

# Delays of corner $(1) for run $(2) from SDF $(3). A timed run stops once
# its report holds PATTERN_CHECK_ROWS violations.
pattern_timed = -sdf $(SDF_DELAY_$(1)):pattern_tb.u_chip=$(abspath $(3)) \
                -tchk_report $(PATTERN_DIR)/$(2)/timing_checks.txt -tchk_report_limit $(PATTERN_CHECK_ROWS)

pattern_timing = python3 tools/pattern_timing.py --accepted $(PATTERN_SDF_ACCEPTED)

pattern_select = $(if $(PATTERN_TIMED_SELECT),--select $(PATTERN_TIMED_SELECT))

.PHONY: sim-patterns sim-patterns-zero sim-patterns-faults sim-patterns-timed sim-patterns-sdf-fault \
        sim-patterns-collision
.NOTPARALLEL: sim-patterns

sim-patterns: sim-patterns-zero sim-patterns-faults sim-patterns-timed sim-patterns-sdf-fault

# ------------------------------------------------------------------------------
# Delays of the routed chip
# ------------------------------------------------------------------------------

# Each corner's delays come from its own RC corner of the views. The SRAMs'
# checks are brought to the conditions of the kit's model, or none of them
# would be annotated. The SDF as written stays beside the fitted one for the
# planted faults.
$(PATTERN_DIR)/sdf/ttm_chip_%.sdf: $(PATTERN_DEF) $(VIEW_SPEFS) tests/netlist/netlist_sdf.tcl \
                                   tests/netlist/patterns.py
	mkdir -p $(dir $@)
	SDF_LEFS="$(clock_lefs)" SDF_LIBS="$(clock_libs_$*)" SDF_DEF=$(PATTERN_DEF) SDF_SPEF=$(SPEF_$*) \
	  SDF_OUT=$(basename $@)_written.sdf openroad -exit -no_init -threads 1 tests/netlist/netlist_sdf.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	$(PATTERNS) fit-sdf $(basename $@)_written.sdf $@ $(PATTERN_SDF_OPTIONS)

# ------------------------------------------------------------------------------
# Zero delay against the placed reference
# ------------------------------------------------------------------------------

sim-patterns-zero: $(PATTERN_REFERENCE)
	@echo "patterns: $(PATTERN_NETLIST) against $(PATTERN_REFERENCE)"
	$(call pattern_prepare,reference,$(PATTERN_REFERENCE),--mark-collisions)
	cat $(PATTERN_DIR)/reference/prepare.log
	$(call pattern_run,reference,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	$(PATTERNS) reference --out $(PATTERN_DIR)/reference --mask-limit $(PATTERN_MASK_LIMIT)
	$(call pattern_prepare,final,$(PATTERN_NETLIST))
	$(call pattern_run,final,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	$(call pattern_judge,final,reference,,3)

# Each planted fault must fail the comparison where it was planted
sim-patterns-faults: sim-patterns-zero
	$(call pattern_prepare,stuck,$(PATTERN_NETLIST),--stuck '$(PATTERN_STUCK)')
	tail -n 1 $(PATTERN_DIR)/stuck/prepare.log
	$(call pattern_run,stuck,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	$(call pattern_judge,stuck,reference,--expect-fault,6)
	$(call pattern_prepare,swap,$(PATTERN_NETLIST),--swap-domain)
	$(call pattern_run,swap,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	grep '^SCAN_CFG' $(PATTERN_DIR)/swap/sim.log
	$(call pattern_judge,swap,reference,--expect-fault,6)

# ------------------------------------------------------------------------------
# Delays of the routed chip at the slow and fast corners
# ------------------------------------------------------------------------------

# A timed run keeps to about one thread, so the corners run side by side.
# All 68 patterns run, which took 24 to 27 minutes at both corners on
# release 2.0. PATTERN_TIMED_SELECT takes a subset while working.
sim-patterns-timed: $(PATTERN_REFERENCE) $(foreach corner,$(PATTERN_CORNERS),$(PATTERN_DIR)/sdf/ttm_chip_$(corner).sdf)
	$(call pattern_prepare,reference_timed,$(PATTERN_REFERENCE),--mark-collisions $(pattern_select))
	$(call pattern_run,reference_timed,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	$(PATTERNS) reference --out $(PATTERN_DIR)/reference_timed --mask-limit $(PATTERN_MASK_LIMIT) \
	  > $(PATTERN_DIR)/reference_timed/judge.log || { cat $(PATTERN_DIR)/reference_timed/judge.log; exit 1; }
	tail -n 1 $(PATTERN_DIR)/reference_timed/judge.log
	$(foreach corner,$(PATTERN_CORNERS),$(call pattern_prepare,$(corner),$(PATTERN_NETLIST),--timed $(pattern_select)) &&) true
	@start=$$(date +%s); \
	$(foreach corner,$(PATTERN_CORNERS),( $(call pattern_run,$(corner),2,$(PATTERN_TIMED_LIMIT),\
	  $(call pattern_timed,$(corner),$(corner),$(PATTERN_DIR)/sdf/ttm_chip_$(corner).sdf)) ) &) \
	wait; echo "timed runs ($(PATTERN_CORNERS)) took $$(( $$(date +%s) - start )) s"
	$(foreach corner,$(PATTERN_CORNERS),$(pattern_timing) $(PATTERN_DIR)/$(corner) && \
	  ( $(call pattern_judge,$(corner),reference_timed,,2) ) &&) true

# ------------------------------------------------------------------------------
# Planted faults in the SDF
# ------------------------------------------------------------------------------

# A copy of each corner's SDF has the setup limit of one SRAM data pin raised
# above the 80 ns from the last shift edge to the capture edge, so a capture
# that writes the bank after that bit moved in the last shift must violate
# it. The work banks write on port B. In patterns 0 to 3 work_bank0 writes at
# the captures of patterns 1 and 2, and B_DIN[0] moves in the last shift
# before pattern 2 alone. The report names no pin, so the judge knows the
# planted check by its limit. In the same copy the setup checks of one
# byte-mask pin keep the Liberty's condition, and the judge must find
# exactly those two outside the list.
SDF_FAULT_PIN    ?= u_core/work_bank0/u_macro/B_DIN[0]
SDF_FAULT_LIMIT  ?= 100
SDF_FAULT_MASK   ?= u_core/work_bank0/u_macro/B_BM[0]
SDF_FAULT_SELECT ?= 0-3

$(PATTERN_DIR)/sdf/ttm_chip_%_fault.sdf: $(PATTERN_DIR)/sdf/ttm_chip_%.sdf
	$(PATTERNS) fit-sdf $(basename $<)_written.sdf $@ $(PATTERN_SDF_OPTIONS) \
	  --raise-setup '$(SDF_FAULT_PIN)=$(SDF_FAULT_LIMIT)' --liberty-mask '$(SDF_FAULT_MASK)'

sim-patterns-sdf-fault: $(foreach corner,$(PATTERN_CORNERS),$(PATTERN_DIR)/sdf/ttm_chip_$(corner)_fault.sdf)
	$(foreach corner,$(PATTERN_CORNERS),$(call pattern_prepare,sdf_fault_$(corner),$(PATTERN_NETLIST),\
	  --timed --select $(SDF_FAULT_SELECT)) &&) true
	$(foreach corner,$(PATTERN_CORNERS),( $(call pattern_run,sdf_fault_$(corner),2,$(PATTERN_TIMEOUT),\
	  $(call pattern_timed,$(corner),sdf_fault_$(corner),$(PATTERN_DIR)/sdf/ttm_chip_$(corner)_fault.sdf)) ) &) wait
	$(foreach corner,$(PATTERN_CORNERS),$(pattern_timing) --expect-setup '$(SDF_FAULT_PIN)=$(SDF_FAULT_LIMIT)' \
	  --expect-unlisted check=2 $(PATTERN_DIR)/sdf_fault_$(corner) &&) true

# ------------------------------------------------------------------------------
# Marking of a same-word read and write
# ------------------------------------------------------------------------------

# The set's load makes work_bank2 read and write word 0x5a at the capture of
# pattern 1, and pattern 2 captures the bank's read register. Exactly those
# 32 bits must unload unknown, which is also the mask limit. The planted
# fault writes word 0x5b instead, so nothing collides and the same judge
# must fail.
COLLISION_SET    ?= tests/cases/collision_patterns/patterns.txt
COLLISION_MASKED ?= 2:u_core/work_bank2/rdata[
COLLISION_LIMIT  ?= 32
COLLISION_JUDGE   = $(PATTERNS) reference --mask-limit $(COLLISION_LIMIT) --collisions 1 \
                      --masked-at '$(COLLISION_MASKED)'

sim-patterns-collision: $(PATTERN_REFERENCE)
	@echo "collision marking: $(COLLISION_SET) on $(PATTERN_REFERENCE)"
	$(call pattern_prepare,collision,$(PATTERN_REFERENCE),--mark-collisions,$(COLLISION_SET))
	$(call pattern_run,collision,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	$(COLLISION_JUDGE) --out $(PATTERN_DIR)/collision
	mkdir -p $(PATTERN_DIR)/collision_missed
	python3 tests/cases/collision_patterns/generate.py --write-word 0x5b \
	  --out $(PATTERN_DIR)/collision_missed/patterns.txt
	$(call pattern_prepare,collision_missed,$(PATTERN_REFERENCE),--mark-collisions,\
	  $(PATTERN_DIR)/collision_missed/patterns.txt)
	$(call pattern_run,collision_missed,$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify)
	@if $(COLLISION_JUDGE) --out $(PATTERN_DIR)/collision_missed \
	  > $(PATTERN_DIR)/collision_missed/judge.log 2>&1; then \
	  echo "FAIL planted fault missed: a set without a collision passed"; exit 1; fi; \
	grep -q '^0 collisions at capture edges instead of 1$$' $(PATTERN_DIR)/collision_missed/judge.log \
	  || { cat $(PATTERN_DIR)/collision_missed/judge.log; exit 1; }; \
	masked=$$(grep -o '[0-9]* of the [0-9]* flops .* other bits masked' \
	  $(PATTERN_DIR)/collision_missed/judge.log); \
	echo "caught as intended (collision_missed): no collision counted, $$masked"
