# ==============================================================================
# unit.mk : unit testbenches of the infrastructure RTL
# ==============================================================================
# make -f tools/unit.mk unit     runs each bench in Verilator and in poppy

include tools/models.mk

UNIT_DIR   ?= build/infra/unit
UNIT_BENCH  = mbist host jtag chip
UNIT_SEED  ?= 1

VERILATOR_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: unit unit-verilator unit-poppy unit-assertion

unit: unit-verilator unit-poppy unit-assertion

unit-verilator: $(MODELS_DIR)/cells.v
	@mkdir -p $(UNIT_DIR)
	@for bench in $(UNIT_BENCH); do \
	  verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/$$bench -f tests/unit/$${bench}_files.f \
	    --top-module $${bench}_tb -o $${bench}_tb > $(UNIT_DIR)/$$bench.build.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/$$bench.build.log; exit 1; }; \
	  $(UNIT_DIR)/$$bench/$${bench}_tb +verilator+error+limit+100 > $(UNIT_DIR)/$$bench.verilator.log 2>&1; \
	  status=$$?; grep -E "passed|cycles|latest|IDCODE|%Error" $(UNIT_DIR)/$$bench.verilator.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

unit-poppy: $(MODELS_DIR)/cells.v
	@mkdir -p $(UNIT_DIR)
	@for bench in $(UNIT_BENCH); do \
	  poppy sim -f tests/unit/$${bench}_files.f --top $${bench}_tb --seed $(UNIT_SEED) \
	    --timescale 1ns/1ps > $(UNIT_DIR)/$$bench.poppy.log 2>&1; \
	  status=$$?; grep -E "passed|ERROR|FATAL" $(UNIT_DIR)/$$bench.poppy.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# A functional access beside a BIST_EN change must trip the wrapper assertion
unit-assertion: $(MODELS_DIR)/cells.v
	@mkdir -p $(UNIT_DIR)
	@if poppy sim -f tests/unit/mbist_files.f --top mbist_tb --seed $(UNIT_SEED) \
	    --timescale 1ns/1ps +stray_access > $(UNIT_DIR)/mbist.stray.log 2>&1; then \
	  echo "stray access not caught"; exit 1; \
	else \
	  grep -m1 "assertion failed" $(UNIT_DIR)/mbist.stray.log; \
	fi
