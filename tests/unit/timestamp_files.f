// ============================================================================
// timestamp_files.f : sources of the timestamp testbench
// ============================================================================

tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/timestamp.sv
tests/unit/timestamp_tb.sv
