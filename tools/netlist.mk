# ==============================================================================
# netlist.mk : reset, MBIST and scan runs of a netlist in poppy
# ==============================================================================
# Each target runs its check, then a planted fault that the check must catch

NETLIST        ?= $(SYNTH_DIR)/ttm_chip.v
NETLIST_FINAL  ?= $(RELEASE_V)
SCAN_CHAINS    ?= $(FLOW_BUILD)/scan_chains.txt
NETSIM_DIR     ?= build/netsim
NETSIM_SEED    ?= 1
NETSIM_TIMEOUT ?= 600
NETSIM_THREADS ?= 4

# Stuck bits as MACRO:ADDRESS:BIT:VALUE, one single-port and one two-port
MBIST_FAULTS      ?= 5:90:7:1 8:17:30:0
MBIST_WRONG_MACRO ?= 4
RESET_FAULT       ?= irq
SCAN_OFFSETS      ?= 1:1 1:-1

# A netlist without SRAMs takes --no-srams, so that no BIST_EN or MEN pin is watched
SCAN_PREPARE_OPTIONS ?=

NETSIM := python3 tests/netlist/netsim.py

POPPY_NETLIST = poppy sim -nospecify --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED) -f tests/netlist/kit_models.f

# One run in folder $(1) of bench $(2), with options $(3), on netlist $(4) or
# NETLIST; the judge reads the log and the exit status
netsim_run = timeout $(NETSIM_TIMEOUT) $(POPPY_NETLIST) $(3) $(or $(4),$(NETLIST)) -f $(1)/args.f \
               tests/netlist/$(2).sv --top $(2) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_status

.PHONY: check-eco-netlist sim-netlist sim-final sim-placed sim-selftest sim-reset sim-reset-random sim-mbist \
        sim-scan sim-scan-proof sim-bist-select-fault sim-enable-hold-release sim-enable-hold-fault

sim-netlist: sim-selftest sim-reset sim-reset-random sim-mbist sim-scan

sim-final:
	$(MAKE) --no-print-directory sim-netlist NETLIST=$(NETLIST_FINAL)

# The placed design has no netlist of its own, so one is written from its DEF
NETLIST_PLACED ?= $(NETSIM_DIR)/placed/ttm_chip.v

$(NETLIST_PLACED): $(PLACED_DEF) tests/netlist/def_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@ openroad -exit -no_init tests/netlist/def_netlist.tcl \
	  > $(dir $@)/def_netlist.log 2>&1 || { tail -5 $(dir $@)/def_netlist.log; exit 1; }

# The placed design with the memory-enable hold of release 2.2 written in,
# since that ECO is made on the routed database
NETLIST_GATED ?= $(NETSIM_DIR)/placed_gated/ttm_chip.v

$(NETLIST_GATED): $(NETLIST_PLACED) tests/netlist/enable_gate.py
	mkdir -p $(dir $@)
	python3 tests/netlist/enable_gate.py insert --netlist $(NETLIST_PLACED) --out $@ \
	  > $(dir $@)/enable_gate.log 2>&1 || { cat $(dir $@)/enable_gate.log; exit 1; }

# With the epoch and drop-flag ECO of release 2.4 written in as well, which is
# the reference of the capture patterns
NETLIST_REFERENCE ?= $(NETSIM_DIR)/placed_eco/ttm_chip.v

$(NETLIST_REFERENCE): $(NETLIST_GATED) tests/netlist/epoch_drop_gate.py flow/eco_targets.py
	mkdir -p $(dir $@)
	python3 tests/netlist/epoch_drop_gate.py --netlist $(NETLIST_GATED) --out $@ --channels $(ECO4_CHANNELS) \
	  > $(dir $@)/epoch_drop_gate.log 2>&1 || { cat $(dir $@)/epoch_drop_gate.log; exit 1; }

sim-placed: $(NETLIST_REFERENCE)
	$(MAKE) --no-print-directory sim-netlist NETLIST=$(NETLIST_REFERENCE) NETSIM_DIR=$(NETSIM_DIR)/placed

# The final netlist must hold the epoch and drop-flag gates, and release 2.2's
# netlist, which has neither, must fail the same check
check-eco-netlist: $(RELEASE_V)
	python3 tests/netlist/epoch_drop_gate.py --check --netlist $(RELEASE_V) --channels $(ECO4_CHANNELS)
	if python3 tests/netlist/epoch_drop_gate.py --check --netlist $(ECO3_FINAL)/ttm_chip.v \
	    --channels $(ECO4_CHANNELS); then echo "release 2.2's netlist passed the ECO check"; exit 1; fi

sim-selftest:
	$(NETSIM) self-test

# ------------------------------------------------------------------------------
# Reset from X
# ------------------------------------------------------------------------------

sim-reset:
	@echo "reset: $(NETLIST)"
	$(NETSIM) prepare-reset --netlist $(NETLIST) --out $(NETSIM_DIR)/reset
	$(call netsim_run,$(NETSIM_DIR)/reset,reset_tb)
	$(NETSIM) judge reset_tb --out $(NETSIM_DIR)/reset
	$(NETSIM) prepare-reset --netlist $(NETLIST) --out $(NETSIM_DIR)/reset_x --force-x $(RESET_FAULT)
	$(call netsim_run,$(NETSIM_DIR)/reset_x,reset_tb)
	$(NETSIM) judge reset_tb --out $(NETSIM_DIR)/reset_x --expect-fail '^$(RESET_FAULT)\S* .*FAIL from'

# The same check with every flop and latch of the chip starting at random
RESET_RANDOM_SEEDS ?= 7 11

sim-reset-random:
	@for seed in $(RESET_RANDOM_SEEDS); do \
	  run=$(NETSIM_DIR)/reset_random_$$seed; \
	  $(NETSIM) prepare-reset --netlist $(NETLIST) --out $$run || exit 1; \
	  $(call netsim_run,$$run,reset_tb,-initreg random:$$seed); \
	  $(NETSIM) judge reset_tb --out $$run || exit 1; \
	done

# ------------------------------------------------------------------------------
# MBIST through the TAP
# ------------------------------------------------------------------------------

sim-mbist:
	@echo "mbist: $(NETLIST)"
	$(NETSIM) prepare-mbist --netlist $(NETLIST) --out $(NETSIM_DIR)/mbist
	$(call netsim_run,$(NETSIM_DIR)/mbist,mbist_tb)
	$(NETSIM) judge mbist_tb --out $(NETSIM_DIR)/mbist
	@for fault in $(MBIST_FAULTS); do \
	  run=$(NETSIM_DIR)/mbist_fault_$$(echo $$fault | tr : _); \
	  $(NETSIM) prepare-mbist --netlist $(NETLIST) --out $$run --fault $$fault || exit 1; \
	  $(call netsim_run,$$run,mbist_tb); \
	  $(NETSIM) judge mbist_tb --out $$run || exit 1; \
	done
	$(NETSIM) prepare-mbist --netlist $(NETLIST) --out $(NETSIM_DIR)/mbist_wrong_macro \
	  --fault $(firstword $(MBIST_FAULTS)) --expect-macro $(MBIST_WRONG_MACRO)
	$(call netsim_run,$(NETSIM_DIR)/mbist_wrong_macro,mbist_tb)
	$(NETSIM) judge mbist_tb --out $(NETSIM_DIR)/mbist_wrong_macro --expect-fail 'failing macro $(MBIST_WRONG_MACRO) '
	$(NETSIM) prepare-mbist --netlist $(NETLIST) --out $(NETSIM_DIR)/mbist_short --cycle-limit 5000
	$(call netsim_run,$(NETSIM_DIR)/mbist_short,mbist_tb)
	$(NETSIM) judge mbist_tb --out $(NETSIM_DIR)/mbist_short --expect-fail 'run under 5000 cycles'

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

sim-scan:
	@echo "scan: $(NETLIST) with $(SCAN_CHAINS)"
	$(NETSIM) prepare-scan --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(NETSIM_DIR)/scan \
	  $(SCAN_PREPARE_OPTIONS)
	$(call netsim_run,$(NETSIM_DIR)/scan,scan_tb)
	$(NETSIM) judge scan_tb --out $(NETSIM_DIR)/scan
	@for offset in $(SCAN_OFFSETS); do \
	  chain=$${offset%%:*}; \
	  run=$(NETSIM_DIR)/scan_offset_$$(echo $$offset | sed "s/:/_/; s/-/m/"); \
	  $(NETSIM) prepare-scan --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $$run \
	    --length-offset $$offset $(SCAN_PREPARE_OPTIONS) > /dev/null || exit 1; \
	  $(call netsim_run,$$run,scan_tb); \
	  $(NETSIM) judge scan_tb --out $$run --expect-fail "chain $$chain: pattern not out" || exit 1; \
	done

# The scan bench on a small stitched netlist of its own
sim-scan-proof:
	python3 tests/netlist/scan_proof.py $(NETSIM_DIR)/scan_proof
	$(MAKE) --no-print-directory sim-scan NETLIST=$(NETSIM_DIR)/scan_proof/ttm_chip.v \
	  SCAN_CHAINS=$(NETSIM_DIR)/scan_proof/scan_chains.txt NETSIM_DIR=$(NETSIM_DIR)/scan_proof \
	  SCAN_PREPARE_OPTIONS=--no-srams

# ------------------------------------------------------------------------------
# SRAM BIST select in test mode
# ------------------------------------------------------------------------------

BIST_GATE := python3 tests/netlist/bist_gate.py

BIST_NETLIST ?= $(RELEASE_V)
BIST_MOVED   := ^BIST_EN moved: u_core/\S+ [01] to [01] at

# The test_mode gate bypassed, every BIST_EN pin on bist_en
sim-bist-select-fault:
	@echo "BIST select, gate bypassed: $(BIST_NETLIST)"
	mkdir -p $(NETSIM_DIR)/bist_select_fault
	$(BIST_GATE) bypass --netlist $(BIST_NETLIST) --out $(NETSIM_DIR)/bist_select_fault/ttm_chip.v
	$(NETSIM) prepare-scan --netlist $(NETSIM_DIR)/bist_select_fault/ttm_chip.v --chains $(SCAN_CHAINS) \
	  --out $(NETSIM_DIR)/bist_select_fault
	$(call netsim_run,$(NETSIM_DIR)/bist_select_fault,scan_tb,,$(NETSIM_DIR)/bist_select_fault/ttm_chip.v)
	$(NETSIM) judge scan_tb --out $(NETSIM_DIR)/bist_select_fault --expect-fail '$(BIST_MOVED)'

# ------------------------------------------------------------------------------
# SRAM memory enables in scan shift
# ------------------------------------------------------------------------------

ENABLE_GATE := python3 tests/netlist/enable_gate.py

ENABLE_RELEASE_NETLIST ?= $(FLOW_BUILD)/final/ttm_chip.v
ENABLE_NETLIST         ?= $(RELEASE_V)
ENABLE_HIGH            := ^MEN high in shift: u_core/\S+ is 1 at

# Release 2.1 has no hold, so its enables follow the shifted requests
sim-enable-hold-release:
	@echo "MEN hold, release 2.1: $(ENABLE_RELEASE_NETLIST)"
	$(NETSIM) prepare-scan --netlist $(ENABLE_RELEASE_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(NETSIM_DIR)/enable_hold_release
	$(call netsim_run,$(NETSIM_DIR)/enable_hold_release,scan_tb,,$(ENABLE_RELEASE_NETLIST))
	$(NETSIM) judge scan_tb --out $(NETSIM_DIR)/enable_hold_release --expect-fail '$(ENABLE_HIGH)'
	grep '^MEN check:' $(NETSIM_DIR)/enable_hold_release/sim.log

# The hold bypassed, every MEN pin back on its request net
sim-enable-hold-fault:
	@echo "MEN hold bypassed: $(ENABLE_NETLIST)"
	mkdir -p $(NETSIM_DIR)/enable_hold_fault
	$(ENABLE_GATE) bypass --netlist $(ENABLE_NETLIST) --out $(NETSIM_DIR)/enable_hold_fault/ttm_chip.v
	$(NETSIM) prepare-scan --netlist $(NETSIM_DIR)/enable_hold_fault/ttm_chip.v --chains $(SCAN_CHAINS) \
	  --out $(NETSIM_DIR)/enable_hold_fault
	$(call netsim_run,$(NETSIM_DIR)/enable_hold_fault,scan_tb,,$(NETSIM_DIR)/enable_hold_fault/ttm_chip.v)
	$(NETSIM) judge scan_tb --out $(NETSIM_DIR)/enable_hold_fault --expect-fail '$(ENABLE_HIGH)'
	grep '^MEN check:' $(NETSIM_DIR)/enable_hold_fault/sim.log
