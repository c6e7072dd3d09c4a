# ==============================================================================
# access.mk : SRAM accesses per frame of the workload
# ==============================================================================
# Included from a top Makefile, or run as make -f tests/power/access.mk access-count

include tools/models.mk

ACCESS_DIR    ?= build/power/access
ACCESS_TOP    ?= ttm_chip_tb
ACCESS_JOBS   ?= 4
ACCESS_RUN    ?= workload
ACCESS_PERIOD ?= 8.333
PYTHON        ?= python3

ACCESS_BIN     = $(ACCESS_DIR)/verilator/$(ACCESS_TOP)
ACCESS_SOURCES = tests/power/access_monitor.sv tb/ttm_chip_tb.sv
ACCESS_INPUTS  = $(ACCESS_SOURCES) tests/chip_files.f $(wildcard rtl/*.sv) $(MODELS_DIR)/cells.v

.PHONY: access-build access-count

access-build: $(ACCESS_BIN)

$(ACCESS_BIN): $(ACCESS_INPUTS)
	mkdir -p $(ACCESS_DIR)/verilator
	verilator --binary --timing -Wno-fatal --top-module $(ACCESS_TOP) -j $(ACCESS_JOBS) \
	    --Mdir $(ACCESS_DIR)/verilator -o $(ACCESS_TOP) -f tests/chip_files.f $(ACCESS_SOURCES) \
	    > $(ACCESS_DIR)/verilator.log 2>&1 || { tail -20 $(ACCESS_DIR)/verilator.log; exit 1; }

# The bench must still pass with the monitor bound in, and the table script
# refuses a file without a complete frame
access-count: $(ACCESS_BIN)
	rm -f $(ACCESS_DIR)/accesses.txt $(ACCESS_DIR)/access_table.txt
	$(ACCESS_BIN) +test=$(ACCESS_RUN) +period_ns=$(ACCESS_PERIOD) > $(ACCESS_DIR)/$(ACCESS_RUN).log 2>&1 \
	    || { tail -20 $(ACCESS_DIR)/$(ACCESS_RUN).log; exit 1; }
	grep -E '^FIGURE|^BENCH' $(ACCESS_DIR)/$(ACCESS_RUN).log
	grep -q '^BENCH PASS' $(ACCESS_DIR)/$(ACCESS_RUN).log
	grep -E '^(ACCESS|ACCESS_MEAN|TWIDDLE) ' $(ACCESS_DIR)/$(ACCESS_RUN).log > $(ACCESS_DIR)/accesses.txt
	grep -q '^ACCESS_MEAN frames=[1-9]' $(ACCESS_DIR)/accesses.txt \
	    || { echo "access-count: no complete frame counted"; exit 1; }
	$(PYTHON) tests/power/access_table.py $(ACCESS_DIR)/accesses.txt > $(ACCESS_DIR)/access_table.txt \
	    || { rm -f $(ACCESS_DIR)/access_table.txt; exit 1; }
	cat $(ACCESS_DIR)/access_table.txt
