// ============================================================================
// ttm_sram_2p.sv : two-port SRAM wrapper with MBIST compare
// ============================================================================

module ttm_sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_gate_test,

    input  logic        rd_req,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rdata,
    input  logic        wr_req,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wdata,

    input  logic        bist_en,
    input  logic        bist_clear,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_port,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    output logic        fail,
    output logic [31:0] fail_bits
);

    logic [31:0] port_a_dout;
    logic [31:0] port_b_dout;
    logic        read_pending;
    logic        read_port_b;
    logic [31:0] mismatch;

    // ------------------------------------------------------------------------
    // Macro, port A reads and port B writes
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_req),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       ({32{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_access & ~bist_port),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (wr_req),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (port_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_access & bist_port),
        .B_BIST_WEN  (bist_write),
        .B_BIST_REN  (~bist_write),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  ({32{bist_data}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // Port B is read only under MBIST. The select follows the port of the
    // read one cycle earlier, so a port switch between a read and its
    // compare is harmless.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_port_b  <= 1'b0;
        end else begin
            read_pending <= rd_req | (bist_access & ~bist_write);
            read_port_b  <= bist_access & ~bist_write & bist_port;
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
            rdata <= read_port_b ? port_b_dout : port_a_dout;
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
        $changed(bist_en) |-> !(rd_req || wr_req || bist_access)
                              && !$past(rd_req || wr_req || bist_access);
    endproperty

    a_quiet_around_bist_switch : assert property (p_quiet_around_bist_switch);

endmodule
