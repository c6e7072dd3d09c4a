// ============================================================================
// mbist_controller.sv : March C- controller for the twelve macros
// ============================================================================

module mbist_controller (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clock_gate_test,
    input  logic              request,

    output logic              quiesce_req,
    input  logic              quiesce_ack,
    input  logic              writer_idle,
    output logic              reinit,
    output logic              busy,

    output logic              bist_en,
    output logic              bist_clear,
    output logic              sp_access,
    output logic              sp_access_low,
    output logic              sp_write,
    output logic [8:0]        sp_address,
    output logic              sp_data,
    output logic              sp_check,
    output logic              sp_check_low,
    output logic              sp_expect,
    output logic              tp_access,
    output logic              tp_write,
    output logic              tp_port,
    output logic [7:0]        tp_address,
    output logic              tp_data,
    output logic              tp_check,
    output logic              tp_expect,
    input  logic [11:0]       fail,
    input  logic [11:0][31:0] fail_bits,

    output logic [47:0]       status
);

    typedef enum logic [2:0] {
        IDLE,
        QUIESCE,
        HOLD,
        TEST,
        DRAIN,
        RELEASE,
        DONE
    } state_t;

    // Macro indices of the two-port workspace banks
    localparam int FIRST_TWO_PORT = 6;
    localparam int LAST_TWO_PORT  = 9;

    state_t      state;
    logic        active;
    logic        request_sync;
    logic        request_seen;
    logic        start;
    logic        gated_clk;
    logic [1:0]  drain_count;

    // ------------------------------------------------------------------------
    // Request and clock gate
    // ------------------------------------------------------------------------

    // These run on the free clock so that a request can open the gate
    ttm_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    assign active = (state != IDLE);
    assign start  = request_sync & ~request_seen & ~active;
    assign busy   = start | active;

    ttm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | active),
        .test_enable (clock_gate_test),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Run sequence
    // ------------------------------------------------------------------------

    logic sp_last;
    logic sequence_done;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            drain_count <= '0;
            quiesce_req <= 1'b0;
            bist_en     <= 1'b0;
            bist_clear  <= 1'b0;
            reinit      <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            reinit     <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state       <= QUIESCE;
                        quiesce_req <= 1'b1;
                    end
                end

                // Wait for the frame writer and the FFT sequencer to stop
                QUIESCE: begin
                    if (quiesce_ack && writer_idle) begin
                        state      <= HOLD;
                        bist_clear <= 1'b1;
                    end
                end

                // Every enable is low in this cycle and in the next
                HOLD: begin
                    state   <= TEST;
                    bist_en <= 1'b1;
                end

                TEST: begin
                    if (sequence_done) begin
                        state       <= DRAIN;
                        drain_count <= '0;
                    end
                end

                // The last read reaches the fail lines three cycles later
                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        state   <= RELEASE;
                        bist_en <= 1'b0;
                    end
                end

                RELEASE: begin
                    state       <= DONE;
                    quiesce_req <= 1'b0;
                    reinit      <= 1'b1;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // March C- sequencers
    // ------------------------------------------------------------------------

    // Elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
    // up(r0). A write stores bit 0 of the element number, and a read expects
    // its complement.
    logic [2:0] sp_element;
    logic       sp_op;
    logic [8:0] sp_addr;
    logic       sp_two_ops;
    logic       sp_down;
    logic       sp_is_write;
    logic       sp_op_data;
    logic       sp_address_last;
    logic       sp_word_last;

    logic       tp_port_next;
    logic [2:0] tp_element;
    logic       tp_op;
    logic [7:0] tp_addr;
    logic       tp_two_ops;
    logic       tp_down;
    logic       tp_is_write;
    logic       tp_op_data;
    logic       tp_address_last;
    logic       tp_word_last;
    logic       tp_element_last;

    assign sp_two_ops      = (sp_element != 3'd0) && (sp_element != 3'd5);
    assign sp_down         = (sp_element == 3'd3) || (sp_element == 3'd4);
    assign sp_is_write     = (sp_element == 3'd0) || sp_op;
    assign sp_op_data      = sp_is_write ? sp_element[0] : ~sp_element[0];
    assign sp_address_last = sp_down ? (sp_addr == 9'd0) : (sp_addr == 9'd511);
    assign sp_word_last    = sp_two_ops ? sp_op : 1'b1;
    assign sp_last         = (sp_element == 3'd5) && sp_address_last;

    assign tp_two_ops      = (tp_element != 3'd0) && (tp_element != 3'd5);
    assign tp_down         = (tp_element == 3'd3) || (tp_element == 3'd4);
    assign tp_is_write     = (tp_element == 3'd0) || tp_op;
    assign tp_op_data      = tp_is_write ? tp_element[0] : ~tp_element[0];
    assign tp_address_last = tp_down ? (tp_addr == 8'd0) : (tp_addr == 8'd255);
    assign tp_word_last    = tp_two_ops ? tp_op : 1'b1;
    assign tp_element_last = (tp_element == 3'd5) && tp_address_last;

    // Both sequences take 5,120 operations and end together
    assign sequence_done = sp_last;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_element <= '0;
            sp_op      <= 1'b0;
            sp_addr    <= '0;
        end else if (state != TEST) begin
            sp_element <= '0;
            sp_op      <= 1'b0;
            sp_addr    <= '0;
        end else if (!sp_word_last) begin
            sp_op <= 1'b1;
        end else begin
            sp_op <= 1'b0;
            if (sp_address_last) begin
                sp_element <= sp_element + 3'd1;
                // Elements 3 and 4 count down from the top
                sp_addr    <= (sp_element == 3'd2 || sp_element == 3'd3) ? 9'd511 : 9'd0;
            end else if (sp_down) begin
                sp_addr <= sp_addr - 9'd1;
            end else begin
                sp_addr <= sp_addr + 9'd1;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tp_port_next <= 1'b0;
            tp_element   <= '0;
            tp_op        <= 1'b0;
            tp_addr      <= '0;
        end else if (state != TEST) begin
            tp_port_next <= 1'b0;
            tp_element   <= '0;
            tp_op        <= 1'b0;
            tp_addr      <= '0;
        end else if (!tp_word_last) begin
            tp_op <= 1'b1;
        end else begin
            tp_op <= 1'b0;
            if (tp_element_last) begin
                tp_port_next <= 1'b1;
                tp_element   <= '0;
                tp_addr      <= '0;
            end else if (tp_address_last) begin
                tp_element <= tp_element + 3'd1;
                tp_addr    <= (tp_element == 3'd2 || tp_element == 3'd3) ? 8'd255 : 8'd0;
            end else if (tp_down) begin
                tp_addr <= tp_addr - 8'd1;
            end else begin
                tp_addr <= tp_addr + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast controls and compare pipeline
    // ------------------------------------------------------------------------

    logic       issue;
    logic       sp_read_1;
    logic       sp_read_low_1;
    logic       sp_data_1;
    logic [8:0] sp_address_1;
    logic [8:0] sp_address_2;
    logic [8:0] sp_address_3;
    logic       tp_read_1;
    logic       tp_data_1;
    logic       tp_port_1;
    logic       tp_port_2;
    logic       tp_port_3;
    logic [7:0] tp_address_1;
    logic [7:0] tp_address_2;
    logic [7:0] tp_address_3;

    assign issue = (state == TEST);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_access     <= 1'b0;
            sp_access_low <= 1'b0;
            sp_write      <= 1'b0;
            sp_address    <= '0;
            sp_data       <= 1'b0;
            tp_access     <= 1'b0;
            tp_write      <= 1'b0;
            tp_port       <= 1'b0;
            tp_address    <= '0;
            tp_data       <= 1'b0;
        end else begin
            // The 256-word twiddle banks sit out the upper half
            sp_access     <= issue;
            sp_access_low <= issue & ~sp_addr[8];
            sp_write      <= sp_is_write;
            sp_address    <= sp_addr;
            sp_data       <= sp_op_data;
            tp_access     <= issue;
            tp_write      <= tp_is_write;
            tp_port       <= tp_port_next;
            tp_address    <= tp_addr;
            tp_data       <= tp_op_data;
        end
    end

    // Read data is compared two cycles after the access, in the wrappers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_read_1     <= 1'b0;
            sp_read_low_1 <= 1'b0;
            sp_data_1     <= 1'b0;
            sp_address_1  <= '0;
            sp_check      <= 1'b0;
            sp_check_low  <= 1'b0;
            sp_expect     <= 1'b0;
            sp_address_2  <= '0;
            sp_address_3  <= '0;
            tp_read_1     <= 1'b0;
            tp_data_1     <= 1'b0;
            tp_port_1     <= 1'b0;
            tp_address_1  <= '0;
            tp_check      <= 1'b0;
            tp_expect     <= 1'b0;
            tp_port_2     <= 1'b0;
            tp_address_2  <= '0;
            tp_port_3     <= 1'b0;
            tp_address_3  <= '0;
        end else begin
            sp_read_1     <= sp_access & ~sp_write;
            sp_read_low_1 <= sp_access_low & ~sp_write;
            sp_data_1     <= sp_data;
            sp_address_1  <= sp_address;
            sp_check      <= sp_read_1;
            sp_check_low  <= sp_read_low_1;
            sp_expect     <= sp_data_1;
            sp_address_2  <= sp_address_1;
            sp_address_3  <= sp_address_2;
            tp_read_1     <= tp_access & ~tp_write;
            tp_data_1     <= tp_data;
            tp_port_1     <= tp_port;
            tp_address_1  <= tp_address;
            tp_check      <= tp_read_1;
            tp_expect     <= tp_data_1;
            tp_port_2     <= tp_port_1;
            tp_address_2  <= tp_address_1;
            tp_port_3     <= tp_port_2;
            tp_address_3  <= tp_address_2;
        end
    end

    // ------------------------------------------------------------------------
    // First failure and result
    // ------------------------------------------------------------------------

    logic       found;
    logic       done;
    logic       pass;
    logic [3:0] fail_macro;
    logic [8:0] fail_address;
    logic       fail_port;
    logic [3:0] first_macro;

    // Lowest index first when several macros fail in one cycle
    always_comb begin
        first_macro = 4'd0;
        for (int index = 11; index >= 0; index--) begin
            if (fail[index]) begin
                first_macro = 4'(index);
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            found        <= 1'b0;
            done         <= 1'b0;
            pass         <= 1'b0;
            fail_macro   <= '0;
            fail_address <= '0;
            fail_port    <= 1'b0;
        end else if (state == HOLD) begin
            found        <= 1'b0;
            done         <= 1'b0;
            pass         <= 1'b0;
            fail_macro   <= '0;
            fail_address <= '0;
            fail_port    <= 1'b0;
        end else begin
            if (!found && (fail != '0)) begin
                found      <= 1'b1;
                fail_macro <= first_macro;
                if (first_macro >= 4'(FIRST_TWO_PORT) && first_macro <= 4'(LAST_TWO_PORT)) begin
                    fail_address <= {1'b0, tp_address_3};
                    fail_port    <= tp_port_3;
                end else begin
                    fail_address <= sp_address_3;
                    fail_port    <= 1'b0;
                end
            end
            if (state == RELEASE) begin
                done <= 1'b1;
                pass <= ~found;
            end
        end
    end

    // The failing bits stay in the wrapper that found them
    logic [31:0] fail_data;

    always_comb begin
        fail_data = '0;
        for (int index = 0; index < 12; index++) begin
            if (fail_macro == 4'(index)) begin
                fail_data = fail_bits[index];
            end
        end
    end

    assign status = {fail_data, fail_port, fail_address, fail_macro, pass, done};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_sequences_end_together : assert property (
        @(posedge gated_clk) disable iff (!rst_n)
        sp_last |-> tp_port_next && tp_element_last
    );

endmodule
