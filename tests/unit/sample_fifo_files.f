// ============================================================================
// sample_fifo_files.f : sources of the sample fifo testbench
// ============================================================================

build/models/cells.v
rtl/ttm_sync.sv
rtl/sample_fifo.sv
tests/unit/sample_fifo_tb.sv
