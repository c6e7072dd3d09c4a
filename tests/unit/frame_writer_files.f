// ============================================================================
// frame_writer_files.f : sources of the frame writer testbench
// ============================================================================

rtl/sine_table.sv
rtl/capture_mixer.sv
rtl/halfband_filter.sv
rtl/frame_writer.sv
rtl/capture.sv
tests/unit/frame_writer_tb.sv
