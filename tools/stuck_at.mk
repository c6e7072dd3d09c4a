# ==============================================================================
# stuck_at.mk : top-up patterns in poppy, fault grade and injection
# ==============================================================================

# ------------------------------------------------------------------------------
# Top-up patterns
# ------------------------------------------------------------------------------
# The top-up set follows the 68 patterns of PATTERN_SET in chunks. Each chunk
# is a bench run of its own that starts with the MBIST step, so its expected
# responses come from a reference run of the same chunk. The timed runs of
# every chunk and corner compare against that zero-delay reference.

TOPUP_SET         ?= tests/cases/scan_patterns/topup.txt
TOPUP_TIMED_JOBS  ?= 4
TOPUP_CHUNKS       = $(shell awk '$$1 == "chunk" { print $$2 }' $(TOPUP_SET) 2>/dev/null)

topup_runs = $(foreach chunk,$(TOPUP_CHUNKS),$(foreach corner,$(PATTERN_CORNERS),topup-timed-$(corner)-$(chunk)))

.PHONY: sim-topup sim-topup-zero sim-topup-timed
.NOTPARALLEL: sim-topup

sim-topup: sim-topup-zero sim-topup-timed

sim-topup-zero: $(PATTERN_REFERENCE)
	@test -f $(TOPUP_SET) || { echo "FAIL top-up set $(TOPUP_SET) is missing"; exit 1; }
	@test -n "$(TOPUP_CHUNKS)" || { echo "FAIL $(TOPUP_SET) holds no chunk"; exit 1; }
	@echo "top-up chunks $(TOPUP_CHUNKS): $(PATTERN_NETLIST) against $(PATTERN_REFERENCE)"
	$(foreach chunk,$(TOPUP_CHUNKS),\
	  $(call pattern_prepare,topup_reference_$(chunk),$(PATTERN_REFERENCE),--mark-collisions --chunk $(chunk),$(TOPUP_SET)) && \
	  ( $(call pattern_run,topup_reference_$(chunk),$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify) ) && \
	  $(PATTERNS) reference --out $(PATTERN_DIR)/topup_reference_$(chunk) --mask-limit $(PATTERN_MASK_LIMIT) \
	    > $(PATTERN_DIR)/topup_reference_$(chunk)/judge.log && tail -n 1 $(PATTERN_DIR)/topup_reference_$(chunk)/judge.log && \
	  $(call pattern_prepare,topup_final_$(chunk),$(PATTERN_NETLIST),--chunk $(chunk),$(TOPUP_SET)) && \
	  ( $(call pattern_run,topup_final_$(chunk),$(PATTERN_THREADS),$(PATTERN_TIMEOUT),-nospecify) ) && \
	  ( $(call pattern_judge,topup_final_$(chunk),topup_reference_$(chunk),,2) ) &&) true

# Two threads a run, TOPUP_TIMED_JOBS runs at a time
sim-topup-timed: $(foreach corner,$(PATTERN_CORNERS),$(PATTERN_DIR)/sdf/ttm_chip_$(corner).sdf)
	@test -n "$(TOPUP_CHUNKS)" || { echo "FAIL $(TOPUP_SET) holds no chunk"; exit 1; }
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j $(TOPUP_TIMED_JOBS) -k $(topup_runs) || status=1; \
	echo "timed top-up runs took $$(( $$(date +%s) - start )) s"; exit $$status

# Run topup-timed-CORNER-CHUNK
topup_corner = $(word 1,$(subst -, ,$*))
topup_chunk  = $(word 2,$(subst -, ,$*))
topup_folder = topup_$(topup_corner)_$(topup_chunk)
topup_timed  = -sdf $(SDF_DELAY_$(topup_corner)):pattern_tb.u_chip=$(abspath $(PATTERN_DIR))/sdf/ttm_chip_$(topup_corner).sdf \
               -tchk_report $(PATTERN_DIR)/$(topup_folder)/timing_checks.txt -tchk_report_limit $(PATTERN_CHECK_ROWS)

topup-timed-%:
	@test -f $(PATTERN_DIR)/topup_reference_$(topup_chunk)/unload.txt \
	  || { echo "FAIL chunk $(topup_chunk) has no zero-delay reference, run sim-topup-zero first"; exit 1; }
	$(call pattern_prepare,$(topup_folder),$(PATTERN_NETLIST),--timed --chunk $(topup_chunk),$(TOPUP_SET))
	$(call pattern_run,$(topup_folder),2,$(PATTERN_TIMED_LIMIT),$(topup_timed))
	python3 tools/pattern_timing.py $(PATTERN_DIR)/$(topup_folder)
	$(call pattern_judge,$(topup_folder),topup_reference_$(topup_chunk),,2)

# ------------------------------------------------------------------------------
# Stuck-at grade
# ------------------------------------------------------------------------------
# The grade reads the references of every chunk, so the zero-delay runs of
# the 68 patterns and of the top-up come first.

FAULT_DIR          ?= build/faults
FAULT_THREADS      ?= 8
FAULT_MIN_COVERAGE ?= 90.9
FAULT_PROOFS       ?= tests/cases/scan_patterns/proofs.txt
FAULT_VENV         ?= build/venv_faults
FAULT_PYTHON        = $(FAULT_VENV)/bin/python
FAULTSIM            = $(FAULT_PYTHON) tests/faults/faultsim.py

# The grade and the test generator import python-sat, pinned to the version
# that made the committed top-up set and its proofs
$(FAULT_PYTHON):
	python3 -m venv $(FAULT_VENV)
	$(FAULT_VENV)/bin/pip install --quiet python-sat==1.9.dev27

topup_references = $(foreach chunk,$(TOPUP_CHUNKS),$(PATTERN_DIR)/topup_reference_$(chunk))

.PHONY: fault-grade fault-inject fault-inject-planted fault-selftest

fault-grade: $(FAULT_PYTHON)
	@test -f $(PATTERN_DIR)/reference/unload.txt $(foreach folder,$(topup_references),&& test -f $(folder)/unload.txt) \
	  || { echo "FAIL a reference run is missing, run sim-patterns-zero and sim-topup-zero first"; exit 1; }
	mkdir -p $(FAULT_DIR)/grade
	$(FAULTSIM) grade --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) --patterns $(PATTERN_SET) \
	  --reference $(PATTERN_DIR)/reference --topup $(TOPUP_SET) --topup-reference $(topup_references) \
	  --proofs $(FAULT_PROOFS) --threads $(FAULT_THREADS) --min-coverage $(FAULT_MIN_COVERAGE) \
	  --out $(FAULT_DIR)/grade > $(FAULT_DIR)/grade/grade.log 2>&1; status=$$?; \
	  sed -n '/^Coverage/,/^Coverage by unit/p' $(FAULT_DIR)/grade/report.txt 2>/dev/null; tail -n 3 $(FAULT_DIR)/grade/grade.log; \
	  exit $$status

fault-selftest: $(FAULT_PYTHON)
	$(FAULTSIM) selftest

# ------------------------------------------------------------------------------
# Injection into the netlist
# ------------------------------------------------------------------------------
# Graded faults drawn with a fixed seed are tied one at a time in a copy of
# the routed netlist and run through the pattern bench at zero delay. A
# detected fault must miscompare in the pattern that the grade names, and an
# undetected one nowhere. One undetected fault listed as detected is added,
# and the check must refuse it.

INJECT_SEED ?= 2512
INJECT_JOBS ?= 4
INJECT       = python3 tests/netlist/inject.py --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) \
                 --models tests/netlist/kit_models.f --sets $(PATTERN_SET) $(TOPUP_SET) \
                 --reference 0=$(PATTERN_DIR)/reference $(foreach chunk,$(TOPUP_CHUNKS),$(chunk)=$(PATTERN_DIR)/topup_reference_$(chunk)) \
                 --command "$(POPPY_PATTERN) --threads 1 -nospecify -f {sources} tests/netlist/pattern_tb.sv --top pattern_tb +keep_going" \
                 --seed $(INJECT_SEED) --jobs $(INJECT_JOBS)

fault-inject:
	@test -f $(FAULT_DIR)/grade/faults.txt || { echo "FAIL no fault list, run fault-grade first"; exit 1; }
	$(INJECT) --faults $(FAULT_DIR)/grade/faults.txt --out $(FAULT_DIR)/inject --plant-undetected \
	  > $(FAULT_DIR)/inject.log 2>&1; status=$$?; tail -n 4 $(FAULT_DIR)/inject.log; exit $$status

# The planted grading error: the 68 patterns graded with one cell's output
# inverted. Its fault list must disagree with the netlist somewhere.
FAULT_PLANTED_CELL ?= sg13g2_xnor2_1

fault-inject-planted: $(FAULT_PYTHON)
	mkdir -p $(FAULT_DIR)/grade_planted
	$(FAULTSIM) grade --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) --patterns $(PATTERN_SET) \
	  --reference $(PATTERN_DIR)/reference --proofs $(FAULT_PROOFS) --threads $(FAULT_THREADS) \
	  --plant-cell $(FAULT_PLANTED_CELL) --out $(FAULT_DIR)/grade_planted > $(FAULT_DIR)/grade_planted/grade.log 2>&1 \
	  || { tail -n 5 $(FAULT_DIR)/grade_planted/grade.log; exit 1; }
	tail -n 2 $(FAULT_DIR)/grade_planted/grade.log
	python3 tests/netlist/inject.py --netlist $(PATTERN_NETLIST) --chains $(SCAN_CHAINS) \
	  --models tests/netlist/kit_models.f --sets $(PATTERN_SET) --reference 0=$(PATTERN_DIR)/reference \
	  --command "$(POPPY_PATTERN) --threads 1 -nospecify -f {sources} tests/netlist/pattern_tb.sv --top pattern_tb +keep_going" \
	  --seed $(INJECT_SEED) --jobs $(INJECT_JOBS) --faults $(FAULT_DIR)/grade_planted/faults.txt \
	  --out $(FAULT_DIR)/inject_planted --expect-disagreement > $(FAULT_DIR)/inject_planted.log 2>&1; \
	  status=$$?; tail -n 3 $(FAULT_DIR)/inject_planted.log; exit $$status

