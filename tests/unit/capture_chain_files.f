// ============================================================================
// capture_chain_files.f : sources of the capture chain testbench
// ============================================================================

build/models/cells.v
tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/ttm_sync.sv
rtl/sine_table.sv
rtl/adc_receiver.sv
rtl/sample_fifo.sv
rtl/capture_mixer.sv
rtl/halfband_filter.sv
build/eco4/src/rtl/frame_writer.sv
build/eco4/src/rtl/capture.sv
tests/unit/capture_chain_tb.sv
