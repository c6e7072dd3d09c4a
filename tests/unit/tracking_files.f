// ============================================================================
// tracking_files.f : sources of the tracking testbench
// ============================================================================

tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/gold_code.sv
rtl/sine_table.sv
rtl/tracking_multiplier.sv
build/eco4/src/rtl/tracking_channel.sv
rtl/tracking_sequencer.sv
rtl/tracking.sv
tests/unit/tracking_tb.sv
