// ============================================================================
// pps_unit.sv : 1PPS record and pps_out generator
// ============================================================================

module pps_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic        sample_pps,
    input  logic [1:0]  sample_pps_pos,
    input  logic [39:0] sample_count,
    input  logic [22:0] pps_out_phase,
    output logic        pps_valid,
    output logic [39:0] pps_count,
    output logic [15:0] pps_fraction,
    output logic        pps_out
);

    localparam logic [22:0] PERIOD = 23'd5_000_000;
    localparam logic [22:0] WIDTH  = 23'd500_000;

    // ------------------------------------------------------------------------
    // 1PPS record
    // ------------------------------------------------------------------------

    // The record goes out in the cycle of its sample, as transmit records do,
    // so that a 1PPS and a transmit flag of one sample are stored in order.
    // One ADC word is 8192 fraction units.
    assign pps_valid    = sample_valid & sample_pps;
    assign pps_count    = sample_count;
    assign pps_fraction = {1'b0, sample_pps_pos, 13'd0};

    // ------------------------------------------------------------------------
    // pps_out
    // ------------------------------------------------------------------------

    logic [22:0]        phase;
    logic signed [23:0] offset;
    logic [23:0]        offset_wrapped;
    logic               in_window;

    // Samples are at least 20 cycles apart, so the two-cycle window test of
    // the phase is settled before the next sample arrives.
    assign offset_wrapped = offset[23] ? offset + 24'(PERIOD) : offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= '0;
            offset    <= '0;
            in_window <= 1'b0;
            pps_out   <= 1'b0;
        end else begin
            offset    <= $signed({1'b0, phase}) - $signed({1'b0, pps_out_phase});
            in_window <= offset_wrapped < 24'(WIDTH);
            if (sample_valid) begin
                phase   <= (phase == PERIOD - 23'd1) ? 23'd0 : phase + 23'd1;
                pps_out <= in_window;
            end
        end
    end

endmodule
