// ============================================================================
// peak_finder.sv : per-bin correlation peak, lag and magnitude sum
// ============================================================================

module peak_finder (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clock_gate_test,
    input  logic             sample_valid,
    input  logic [31:0]      sample0,
    input  logic [31:0]      sample1,
    input  logic [8:0]       lag,
    input  logic             bin_start,
    input  logic [2:0]       bin_index,
    output logic [4:0][16:0] peak,
    output logic [4:0][8:0]  peak_lag,
    output logic [4:0][25:0] magnitude_sum
);

    function automatic logic [16:0] magnitude(input logic [31:0] sample);
        logic [16:0] real_part;
        logic [16:0] imaginary_part;
        real_part      = sample[31] ? (17'd0 - {1'b1, sample[31:16]}) : {1'b0, sample[31:16]};
        imaginary_part = sample[15] ? (17'd0 - {1'b1, sample[15:0]}) : {1'b0, sample[15:0]};
        return real_part + imaginary_part;
    endfunction

    // Magnitudes of lags 2m and 2m + 1
    logic        pair_valid;
    logic [16:0] magnitude0;
    logic [16:0] magnitude1;
    logic [8:0]  pair_lag;
    logic        pair_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= sample_valid;
        end
    end

    // The lanes' outputs change in every pass, but only the inverse
    // transform's last stage is searched
    ttm_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude0 <= '0;
            magnitude1 <= '0;
            pair_lag   <= '0;
        end else if (sample_valid) begin
            magnitude0 <= magnitude(sample0);
            magnitude1 <= magnitude(sample1);
            pair_lag   <= lag;
        end
    end

    // Running peak of the current bin; lags arrive in increasing order, so
    // a later equal magnitude never replaces the earlier lag
    logic [16:0] best_peak;
    logic [8:0]  best_lag;
    logic [25:0] best_sum;
    logic [16:0] pair_peak;
    logic [8:0]  pair_peak_lag;

    assign pair_peak     = (magnitude1 > magnitude0) ? magnitude1 : magnitude0;
    assign pair_peak_lag = (magnitude1 > magnitude0) ? (pair_lag | 9'd1) : pair_lag;

    logic [3:0][16:0] stored_peak;
    logic [3:0][8:0]  stored_lag;
    logic [3:0][25:0] stored_sum;
    logic             best_clk;
    logic             store_clk;

    ttm_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (bin_start || pair_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (best_clk)
    );

    ttm_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (bin_start),
        .test_enable (clock_gate_test),
        .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_peak <= '0;
            stored_lag  <= '0;
            stored_sum  <= '0;
        end else if (bin_start && (bin_index != 3'd0)) begin
            stored_peak[bin_index - 3'd1] <= best_peak;
            stored_lag[bin_index - 3'd1]  <= best_lag;
            stored_sum[bin_index - 3'd1]  <= best_sum;
        end
    end

    always_ff @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_peak <= '0;
            best_lag  <= '0;
            best_sum  <= '0;
        end else if (bin_start) begin
            best_peak <= '0;
            best_lag  <= '0;
            best_sum  <= '0;
        end else if (pair_valid) begin
            if (pair_peak > best_peak) begin
                best_peak <= pair_peak;
                best_lag  <= pair_peak_lag;
            end
            best_sum <= best_sum + 26'(magnitude0) + 26'(magnitude1);
        end
    end

    // The last bin is still in the running registers at publish time
    assign peak          = {best_peak, stored_peak};
    assign peak_lag      = {best_lag, stored_lag};
    assign magnitude_sum = {best_sum, stored_sum};

endmodule
