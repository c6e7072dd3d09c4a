// ============================================================================
// ttm_sram_1p.sv : single-port SRAM wrapper with MBIST compare
// ============================================================================

module ttm_sram_1p #(
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clock_gate_test,

    input  logic                 req,
    input  logic                 we,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [31:0]          wdata,
    output logic [31:0]          rdata,

    input  logic                 bist_en,
    input  logic                 bist_clear,
    input  logic                 bist_access,
    input  logic                 bist_write,
    input  logic [ADDR_BITS-1:0] bist_address,
    input  logic                 bist_data,
    input  logic                 bist_check,
    input  logic                 bist_expect,
    output logic                 fail,
    output logic [31:0]          fail_bits
);

    logic [31:0] macro_dout;
    logic        read_pending;
    logic [31:0] mismatch;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    if (ADDR_BITS == 9) begin : g_macro
        RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (req),
            .A_WEN       (we),
            .A_REN       (~we),
            .A_ADDR      (addr),
            .A_DIN       (wdata),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({32{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (bist_access),
            .A_BIST_WEN  (bist_write),
            .A_BIST_REN  (~bist_write),
            .A_BIST_ADDR (bist_address),
            .A_BIST_DIN  ({32{bist_data}}),
            .A_BIST_BM   ({32{1'b1}})
        );
    end else begin : g_macro
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (req),
            .A_WEN       (we),
            .A_REN       (~we),
            .A_ADDR      (addr),
            .A_DIN       (wdata),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({32{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (bist_access),
            .A_BIST_WEN  (bist_write),
            .A_BIST_REN  (~bist_write),
            .A_BIST_ADDR (bist_address),
            .A_BIST_DIN  ({32{bist_data}}),
            .A_BIST_BM   ({32{1'b1}})
        );
    end

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // DOUT is slow at the slow corner, so this flop is its only load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= (req & ~we) | (bist_access & ~bist_write);
        end
    end

    logic read_clk;

    ttm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (clock_gate_test),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (read_pending) begin
            rdata <= macro_dout;
        end
    end

    // ------------------------------------------------------------------------
    // MBIST compare and first-fail capture
    // ------------------------------------------------------------------------

    logic compare_clk;

    assign mismatch = rdata ^ {32{bist_expect}};

    ttm_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (bist_clear | bist_check),
        .test_enable (clock_gate_test),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail      <= 1'b0;
            fail_bits <= '0;
        end else if (bist_clear) begin
            fail      <= 1'b0;
            fail_bits <= '0;
        end else if (bist_check && !fail && (mismatch != '0)) begin
            fail      <= 1'b1;
            fail_bits <= mismatch;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // No access in the cycle before or after a BIST_EN change
    property p_quiet_around_bist_switch;
        @(posedge clk) disable iff (!rst_n)
        $changed(bist_en) |-> !(req || bist_access) && !$past(req || bist_access);
    endproperty

    a_quiet_around_bist_switch : assert property (p_quiet_around_bist_switch);

endmodule
