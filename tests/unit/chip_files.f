// ============================================================================
// chip_files.f : sources of the chip smoke test
// ============================================================================

-f tests/chip_files.f
tests/unit/chip_tb.sv
