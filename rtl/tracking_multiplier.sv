// ============================================================================
// tracking_multiplier.sv : signed multiplier with optional partial-product stage
// ============================================================================

module tracking_multiplier #(
    parameter int A_BITS  = 17,
    parameter int B_BITS  = 12,
    parameter bit PARTIAL = 1'b1
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic signed [A_BITS-1:0]         a,
    input  logic signed [B_BITS-1:0]         b,
    input  logic                             accumulate,
    output logic signed [A_BITS+B_BITS-1:0]  product
);

    localparam int LOW_BITS  = B_BITS / 2;
    localparam int HIGH_BITS = B_BITS - LOW_BITS;

    logic signed [A_BITS+B_BITS-1:0] product_next;
    logic signed [A_BITS+B_BITS-1:0] earlier;

    if (PARTIAL) begin : g_partial

        logic signed [LOW_BITS:0]             b_low;
        logic signed [HIGH_BITS-1:0]          b_high;
        logic signed [A_BITS+LOW_BITS:0]      low_part;
        logic signed [A_BITS+HIGH_BITS-1:0]   high_part;
        logic signed [A_BITS+B_BITS-1:0]      low_wide;
        logic signed [A_BITS+B_BITS-1:0]      high_wide;
        logic                                 accumulate_delayed;

        assign b_low  = signed'({1'b0, b[LOW_BITS-1:0]});
        assign b_high = b[B_BITS-1:LOW_BITS];

        // Partial products
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                low_part           <= '0;
                high_part          <= '0;
                accumulate_delayed <= 1'b0;
            end else begin
                low_part           <= a * b_low;
                high_part          <= a * b_high;
                accumulate_delayed <= accumulate;
            end
        end

        assign low_wide     = (A_BITS + B_BITS)'(low_part);
        assign high_wide    = (A_BITS + B_BITS)'(high_part);
        assign earlier      = accumulate_delayed ? product : '0;
        assign product_next = (high_wide <<< LOW_BITS) + low_wide + earlier;

    end else begin : g_single

        assign earlier      = accumulate ? product : '0;
        assign product_next = (A_BITS + B_BITS)'(a * b) + earlier;

    end

    // Sum, optionally with the previous product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= product_next;
        end
    end

endmodule
