// ============================================================================
// timestamp_files.f : sources of the timestamp testbench
// ============================================================================

rtl/timestamp.sv
tests/unit/timestamp_tb.sv
