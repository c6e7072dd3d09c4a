// ============================================================================
// acquisition_files.f : sources of the acquisition unit testbench
// ============================================================================

tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/gold_code.sv
rtl/butterfly_lane.sv
rtl/acq_sequencer.sv
rtl/code_segment.sv
rtl/twiddle_initializer.sv
rtl/peak_finder.sv
rtl/bank_router.sv
rtl/frame_router.sv
rtl/acquisition.sv
tests/unit/acquisition_tb.sv
