// ============================================================================
// adc_receiver.sv : ADC input registers and sample FIFO word
// ============================================================================

module adc_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_ovr_i,
    input  logic        adc_ovr_q,
    input  logic        pps_in,
    input  logic        epoch_next,
    output logic        word_valid,
    output logic [27:0] word
);

    // 1PPS synchronizer and edge detector
    logic       pps_sync;
    logic       pps_last;
    logic [1:0] pps_settled;
    logic       pps_rise;

    ttm_sync u_pps_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pps_in),
        .q     (pps_sync)
    );

    // The synchronizer reads its reset value for two edges after reset, so a
    // 1PPS input that is already high would look like a new edge. The detector
    // therefore counts the previous value as high until real data arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_settled <= 2'b00;
            pps_last    <= 1'b1;
        end else begin
            pps_settled <= {pps_settled[0], 1'b1};
            pps_last    <= pps_settled[1] ? pps_sync : 1'b1;
        end
    end

    assign pps_rise = pps_settled[1] & pps_sync & ~pps_last;

    // Word register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word       <= '0;
        end else begin
            word_valid <= 1'b1;
            word       <= {pps_rise, epoch_next, adc_ovr_q, adc_ovr_i, adc_q, adc_i};
        end
    end

endmodule
