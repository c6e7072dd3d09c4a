// ============================================================================
// host_files.f : sources of the host interface testbench
// ============================================================================

build/models/cells.v
rtl/ttm_sync.sv
rtl/spi_target.sv
rtl/host_interface.sv
tests/unit/host_tb.sv
