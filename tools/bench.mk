# ==============================================================================
# bench.mk : chip testbench in Verilator and in poppy
# ==============================================================================
# Included from a top Makefile, or run as make -f tools/bench.mk bench-run RUN=tap

BENCH_DIR    ?= build/bench
BENCH_TOP    ?= ttm_chip_tb
BENCH_FILES  ?= tests/chip_files.f
BENCH_SOURCE ?= tb/ttm_chip_tb.sv
BENCH_JOBS   ?= 4
PERIOD_NS    ?= 8.333
RUN          ?= workload
SEED         ?= 1
BENCH_RUNS   ?= workload mbist acq_bins rate fraction records adc_reset mbist_live pps resets overrun tap

# ------------------------------------------------------------------------------
# Verilator, with the options of the sign-off bench
# ------------------------------------------------------------------------------

BENCH_BIN    = $(BENCH_DIR)/verilator/$(BENCH_TOP)
BENCH_INPUTS = $(BENCH_SOURCE) $(BENCH_FILES) $(wildcard rtl/*.sv) build/models/cells.v

.PHONY: bench-build bench-run bench-all bench-poppy

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_INPUTS)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
	    --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -f $(BENCH_FILES) $(BENCH_SOURCE) \
	    > $(BENCH_DIR)/verilator.log 2>&1

bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +period_ns=$(PERIOD_NS)

# One log a run, then a line per run with its verdict and wall time
bench-all: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/logs
	@for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -c '^BENCH PASS' $(BENCH_DIR)/logs/$$run.log); \
	    printf '%-12s %-5s %6.2f s\n' $$run $$([ $$verdict = 1 ] && echo pass || echo FAIL) \
	        $$(echo "$$end - $$start" | bc); \
	done

# ------------------------------------------------------------------------------
# poppy
# ------------------------------------------------------------------------------

bench-poppy:
	mkdir -p $(BENCH_DIR)/poppy
	poppy sim -f $(BENCH_FILES) $(BENCH_SOURCE) --top $(BENCH_TOP) --seed $(SEED) --threads 2 \
	    --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy +test=$(RUN) +period_ns=$(PERIOD_NS)
