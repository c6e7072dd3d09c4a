// ============================================================================
// capture_mixer_files.f : sources of the mixer testbench
// ============================================================================

rtl/sine_table.sv
rtl/capture_mixer.sv
tests/unit/capture_mixer_tb.sv
