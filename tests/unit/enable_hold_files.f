// ============================================================================
// enable_hold_files.f : sources of the enable hold testbench
// ============================================================================

+define+FUNCTIONAL
build/models/cells.v
tests/models/sg13g2_slgcp_1.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/ttm_clock_gate.sv
build/eco3/src/rtl/ttm_sram_1p.sv
build/eco3/src/rtl/ttm_sram_2p.sv
tests/unit/enable_hold_tb.sv
