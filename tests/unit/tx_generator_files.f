// ============================================================================
// tx_generator_files.f : sources of the tx generator testbench
// ============================================================================

build/models/cells.v
rtl/ttm_sync.sv
rtl/gold_code.sv
rtl/tx_generator.sv
tests/unit/tx_generator_tb.sv
