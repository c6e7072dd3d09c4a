// ============================================================================
// capture_files.f : sources of the capture testbench
// ============================================================================

tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/sine_table.sv
rtl/capture_mixer.sv
rtl/halfband_filter.sv
build/eco4/src/rtl/frame_writer.sv
build/eco4/src/rtl/capture.sv
tests/unit/capture_tb.sv
