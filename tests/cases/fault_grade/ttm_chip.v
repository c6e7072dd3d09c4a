// ============================================================================
// ttm_chip.v : hand-made netlist for the fault grade self-test
// ============================================================================

module ttm_chip (clk_core, rst_n, scan_en, test_mode, pps_in, adc_i, irq, stat);
 input clk_core;
 input rst_n;
 input scan_en;
 input test_mode;
 input pps_in;
 input [1:0] adc_i;
 output irq;
 output [1:0] stat;

 wire clock_pad;
 wire clock;
 wire gated_clock;
 wire reset;
 wire shift;
 wire test;
 wire pps;
 wire scan_in_0;
 wire scan_in_1;
 wire f0;
 wire f1;
 wire f2;
 wire g0;
 wire g1;
 wire g2;
 wire f1_copy;
 wire low;
 wire test_low;
 wire nand_f1_g0;
 wire xor_f0_g1;
 wire and_f1_twice;
 wire or_pps_f2;
 wire nor_g0_test;
 wire and_g1_g0;
 wire or_low;
 wire irq_out;
 wire stat_0;

 sg13g2_IOPadIn \pad_clk_core/u_cell  (.p2c(clock_pad), .pad(clk_core));
 sg13g2_IOPadIn \pad_rst_n/u_cell  (.p2c(reset), .pad(rst_n));
 sg13g2_IOPadIn \pad_scan_en/u_cell  (.p2c(shift), .pad(scan_en));
 sg13g2_IOPadIn \pad_test_mode/u_cell  (.p2c(test), .pad(test_mode));
 sg13g2_IOPadIn \pad_pps_in/u_cell  (.p2c(pps), .pad(pps_in));
 sg13g2_IOPadIn \pad_adc_i_0/u_cell  (.p2c(scan_in_0), .pad(adc_i[0]));
 sg13g2_IOPadIn \pad_adc_i_1/u_cell  (.p2c(scan_in_1), .pad(adc_i[1]));
 sg13g2_IOPadOut16mA \pad_irq/u_cell  (.c2p(irq_out), .pad(irq));
 sg13g2_IOPadOut16mA \pad_stat_0/u_cell  (.c2p(stat_0), .pad(stat[0]));
 sg13g2_IOPadOut16mA \pad_stat_1/u_cell  (.c2p(g2), .pad(stat[1]));

 sg13g2_buf_4 clock_buffer (.A(clock_pad), .X(clock));
 sg13g2_slgcp_1 \u_core/u_unit/u_gate/u_cell  (.GATE(f0), .SCE(shift), .CLK(clock), .GCLK(gated_clock));

 sg13g2_sdfrbpq_1 \u_core/u_unit/f0_reg  (.D(nand_f1_g0), .SCD(scan_in_0), .SCE(shift), .RESET_B(reset), .CLK(clock), .Q(f0));
 sg13g2_sdfrbpq_1 \u_core/u_unit/f1_reg  (.D(xor_f0_g1), .SCD(f0), .SCE(shift), .RESET_B(reset), .CLK(clock), .Q(f1));
 sg13g2_sdfrbpq_1 \u_core/u_unit/f2_reg  (.D(and_f1_twice), .SCD(f1), .SCE(shift), .RESET_B(reset), .CLK(clock), .Q(f2));
 sg13g2_sdfrbpq_1 \u_core/u_unit/g0_reg  (.D(or_pps_f2), .SCD(scan_in_1), .SCE(shift), .RESET_B(reset), .CLK(clock), .Q(g0));
 sg13g2_sdfrbpq_1 \u_core/u_unit/g1_reg  (.D(nor_g0_test), .SCD(g0), .SCE(shift), .RESET_B(reset), .CLK(clock), .Q(g1));
 sg13g2_sdfrbpq_1 \u_core/u_unit/g2_reg  (.D(and_g1_g0), .SCD(g1), .SCE(shift), .RESET_B(reset), .CLK(gated_clock), .Q(g2));

 sg13g2_nand2_1 nand_cell (.A(f1), .B(g0), .Y(nand_f1_g0));
 sg13g2_xor2_1 xor_cell (.A(f0), .B(g1), .X(xor_f0_g1));
 sg13g2_buf_1 copy_cell (.A(f1), .X(f1_copy));
 sg13g2_and2_1 twice_cell (.A(f1), .B(f1_copy), .X(and_f1_twice));
 sg13g2_or2_1 pps_cell (.A(pps), .B(f2), .X(or_pps_f2));
 sg13g2_inv_1 test_cell (.A(test), .Y(test_low));
 sg13g2_nor2_1 nor_cell (.A(g0), .B(test_low), .Y(nor_g0_test));
 sg13g2_and2_1 g_cell (.A(g1), .B(g0), .X(and_g1_g0));
 sg13g2_tielo low_cell (.L_LO(low));
 sg13g2_or2_1 low_cell_or (.A(f2), .B(low), .X(or_low));
 sg13g2_and2_1 irq_cell (.A(f0), .B(g2), .X(irq_out));
 sg13g2_buf_1 stat_cell (.A(or_low), .X(stat_0));

endmodule
