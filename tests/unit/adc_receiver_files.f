// ============================================================================
// adc_receiver_files.f : sources of the adc receiver testbench
// ============================================================================

build/models/cells.v
rtl/ttm_sync.sv
rtl/adc_receiver.sv
tests/unit/adc_receiver_tb.sv
