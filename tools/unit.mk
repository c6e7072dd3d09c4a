# ==============================================================================
# unit.mk : unit testbenches of the infrastructure RTL
# ==============================================================================
# make infra-unit runs each bench in Verilator and in poppy

include tools/models.mk

INFRA_UNIT_DIR ?= build/infra/unit
INFRA_BENCH     = mbist host jtag chip
INFRA_SEED     ?= 1

INFRA_VERILATOR_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: infra-unit infra-unit-verilator infra-unit-poppy infra-unit-assertion unit unit-mutants

# Every unit testbench in Verilator; the top is the first module of its bench.
# The enable hold bench reads release 2.2's patched wrappers, and the
# tracking, frame writer and capture benches release 2.4's patched units.
UNIT_DIR     ?= build/unit
UNIT_BENCHES := $(patsubst tests/unit/%_files.f,%,$(wildcard tests/unit/*_files.f))

unit: $(MODELS_DIR)/cells.v $(ECO3_DESIGN) $(ECO4_DESIGN)
	@mkdir -p $(UNIT_DIR)
	@status=0; for bench in $(UNIT_BENCHES); do \
	  top=$$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' tests/unit/$${bench}_tb.sv | head -1); \
	  verilator $(INFRA_VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/$$bench -f tests/unit/$${bench}_files.f \
	    --top-module $$top -o $$top > $(UNIT_DIR)/$$bench.build.log 2>&1 \
	    || { echo "$$bench: build failed"; tail -5 $(UNIT_DIR)/$$bench.build.log; status=1; continue; }; \
	  timeout 900 $(UNIT_DIR)/$$bench/$$top > $(UNIT_DIR)/$$bench.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qE '^UNIT PASS|[0-9]+ passed, 0 failed' $(UNIT_DIR)/$$bench.log; then \
	    echo "$$bench: pass, $$(grep -E '^UNIT PASS|passed, 0 failed' -B1 $(UNIT_DIR)/$$bench.log | head -1)"; \
	  else \
	    echo "$$bench: FAIL (exit $$code)"; grep -E 'ERROR|Error|FAIL|failed' $(UNIT_DIR)/$$bench.log | head -5; status=1; \
	  fi; \
	done; exit $$status

# The sign-off's surviving mutants, each on a mutated copy, must fail their bench
unit-mutants: $(MODELS_DIR)/cells.v $(ECO3_DESIGN) $(ECO4_DESIGN)
	python3 tests/unit/mutants.py --out $(UNIT_DIR)/mutants

infra-unit: infra-unit-verilator infra-unit-poppy infra-unit-assertion

infra-unit-verilator: $(MODELS_DIR)/cells.v
	@mkdir -p $(INFRA_UNIT_DIR)
	@for bench in $(INFRA_BENCH); do \
	  verilator $(INFRA_VERILATOR_FLAGS) --Mdir $(INFRA_UNIT_DIR)/$$bench -f tests/unit/$${bench}_files.f \
	    --top-module $${bench}_tb -o $${bench}_tb > $(INFRA_UNIT_DIR)/$$bench.build.log 2>&1 \
	    || { tail -20 $(INFRA_UNIT_DIR)/$$bench.build.log; exit 1; }; \
	  $(INFRA_UNIT_DIR)/$$bench/$${bench}_tb +verilator+error+limit+100 > $(INFRA_UNIT_DIR)/$$bench.verilator.log 2>&1; \
	  status=$$?; grep -E "passed|cycles|latest|IDCODE|%Error" $(INFRA_UNIT_DIR)/$$bench.verilator.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

infra-unit-poppy: $(MODELS_DIR)/cells.v
	@mkdir -p $(INFRA_UNIT_DIR)
	@for bench in $(INFRA_BENCH); do \
	  poppy sim -f tests/unit/$${bench}_files.f --top $${bench}_tb --seed $(INFRA_SEED) \
	    --timescale 1ns/1ps > $(INFRA_UNIT_DIR)/$$bench.poppy.log 2>&1; \
	  status=$$?; grep -E "passed|ERROR|FATAL" $(INFRA_UNIT_DIR)/$$bench.poppy.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# A functional access beside a BIST_EN change must trip the wrapper assertion
infra-unit-assertion: $(MODELS_DIR)/cells.v
	@mkdir -p $(INFRA_UNIT_DIR)
	@if poppy sim -f tests/unit/mbist_files.f --top mbist_tb --seed $(INFRA_SEED) \
	    --timescale 1ns/1ps +stray_access > $(INFRA_UNIT_DIR)/mbist.stray.log 2>&1; then \
	  echo "stray access not caught"; exit 1; \
	else \
	  grep -m1 "assertion failed" $(INFRA_UNIT_DIR)/mbist.stray.log | sed "s/^/caught as intended: /"; \
	fi
