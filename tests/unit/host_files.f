// ============================================================================
// host_files.f : sources of the host interface testbench
// ============================================================================

build/models/cells.v
tests/models/sg13g2_slgcp_1.v
rtl/ttm_clock_gate.sv
rtl/ttm_sync.sv
rtl/spi_target.sv
rtl/host_interface.sv
tests/unit/host_tb.sv
