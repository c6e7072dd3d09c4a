// ============================================================================
// capture_files.f : sources of the capture testbench
// ============================================================================

rtl/sine_table.sv
rtl/capture_mixer.sv
rtl/halfband_filter.sv
rtl/frame_writer.sv
rtl/capture.sv
tests/unit/capture_tb.sv
