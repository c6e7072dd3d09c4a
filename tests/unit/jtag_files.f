// ============================================================================
// jtag_files.f : sources of the TAP testbench
// ============================================================================

build/models/cells.v
rtl/ttm_sync.sv
rtl/ttm_tdo_register.sv
rtl/jtag_tap.sv
tests/unit/jtag_tb.sv
