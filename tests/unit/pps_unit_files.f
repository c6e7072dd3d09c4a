// ============================================================================
// pps_unit_files.f : sources of the pps unit testbench
// ============================================================================

rtl/pps_unit.sv
tests/unit/pps_unit_tb.sv
