// ============================================================================
// timestamp.sv : epoch, 1PPS and transmit records, record FIFO
// ============================================================================

module timestamp #(
    parameter int CHANNELS = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_gate_test,
    input  logic        epoch_valid,
    input  logic [1:0]  epoch_channel,
    input  logic [39:0] epoch_count,
    input  logic [15:0] epoch_fraction,
    input  logic [1:0]  epoch_lock,
    input  logic        pps_valid,
    input  logic [39:0] pps_count,
    input  logic [15:0] pps_fraction,
    input  logic        sample_valid,
    input  logic        sample_tx,
    input  logic [1:0]  sample_tx_pos,
    input  logic [39:0] sample_count,
    input  logic        read_lo,
    output logic [63:0] record,
    output logic        record_valid,
    output logic        overflow
);

    localparam int DEPTH      = 16;
    localparam int ENTRY_BITS = 61;

    localparam logic [1:0] TAG_EPOCH    = 2'd1;
    localparam logic [1:0] TAG_PPS      = 2'd2;
    localparam logic [1:0] TAG_TRANSMIT = 2'd3;

    // ------------------------------------------------------------------------
    // Staging: one record of each source, pushed in order of arrival
    // ------------------------------------------------------------------------

    logic        tx_valid;
    logic [1:0]  epoch_held_channel;
    logic [1:0]  epoch_held_lock;
    logic [39:0] epoch_held_count;
    logic [14:0] epoch_held_fraction;
    logic [39:0] pps_held_count;
    logic [14:0] pps_held_fraction;
    logic [39:0] tx_held_count;
    logic [1:0]  tx_held_position;

    logic        epoch_clk;
    logic        pps_clk;
    logic        tx_clk;

    assign tx_valid = sample_valid && sample_tx;

    ttm_clock_gate u_epoch_gate (
        .clk         (clk),
        .enable      (epoch_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (epoch_clk)
    );

    ttm_clock_gate u_pps_gate (
        .clk         (clk),
        .enable      (pps_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (pps_clk)
    );

    ttm_clock_gate u_tx_gate (
        .clk         (clk),
        .enable      (tx_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (tx_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_held_channel  <= '0;
            epoch_held_lock     <= '0;
            epoch_held_count    <= '0;
            epoch_held_fraction <= '0;
        end else begin
            epoch_held_channel  <= epoch_channel;
            epoch_held_lock     <= epoch_lock;
            epoch_held_count    <= epoch_count;
            epoch_held_fraction <= epoch_fraction[14:0];
        end
    end

    always_ff @(posedge pps_clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_held_count    <= '0;
            pps_held_fraction <= '0;
        end else begin
            pps_held_count    <= pps_count;
            pps_held_fraction <= pps_fraction[14:0];
        end
    end

    always_ff @(posedge tx_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_held_count    <= '0;
            tx_held_position <= '0;
        end else begin
            tx_held_count    <= sample_count;
            tx_held_position <= sample_tx_pos;
        end
    end

    // Order of the held records; one leaves each cycle, so at most three wait
    logic [2:0][1:0] order;
    logic [1:0]      order_fill;
    logic [2:0][1:0] order_next;
    logic [1:0]      fill_next;
    logic            push;
    logic [1:0]      push_tag;

    assign push     = (order_fill != 2'd0);
    assign push_tag = order[0];

    always_comb begin
        order_next = push ? {2'b00, order[2:1]} : order;
        fill_next  = order_fill - 2'(push);
        if (epoch_valid) begin
            order_next[fill_next] = TAG_EPOCH;
            fill_next             = fill_next + 2'd1;
        end
        if (pps_valid) begin
            order_next[fill_next] = TAG_PPS;
            fill_next             = fill_next + 2'd1;
        end
        if (tx_valid) begin
            order_next[fill_next] = TAG_TRANSMIT;
            fill_next             = fill_next + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order      <= '0;
            order_fill <= '0;
        end else begin
            order      <= order_next;
            order_fill <= fill_next;
        end
    end

    // A source must not deliver again while its last record still waits
    assert property (@(posedge clk) disable iff (!rst_n)
        !((epoch_valid && push_tag != TAG_EPOCH && (order[1] == TAG_EPOCH || order[2] == TAG_EPOCH || order[0] == TAG_EPOCH))
       || (pps_valid && push_tag != TAG_PPS && (order[1] == TAG_PPS || order[2] == TAG_PPS || order[0] == TAG_PPS))
       || (tx_valid && push_tag != TAG_TRANSMIT && (order[1] == TAG_TRANSMIT || order[2] == TAG_TRANSMIT || order[0] == TAG_TRANSMIT))));

    // Entry: type, channel, lock, count, fraction below 2^15
    logic [ENTRY_BITS-1:0] entry;

    always_comb begin
        unique case (push_tag)
            TAG_PPS:      entry = {2'd1, 2'd0, 2'd0, pps_held_count, pps_held_fraction};
            TAG_TRANSMIT: entry = {2'd2, 2'd0, 2'd0, tx_held_count, tx_held_position, 13'd0};
            default:      entry = {2'd0, epoch_held_channel, epoch_held_lock, epoch_held_count, epoch_held_fraction};
        endcase
    end

    // ------------------------------------------------------------------------
    // Record FIFO
    // ------------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] storage [DEPTH];
    logic [3:0]            write_pointer;
    logic [3:0]            read_pointer;
    logic [4:0]            fill;
    logic                  full;
    logic                  pop;
    logic                  accept;

    assign full   = fill[4];
    assign pop    = read_lo && (fill != 5'd0);
    assign accept = push && (!full || pop);

    // One gate per entry, opened by a write to it
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry

        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] word;

        ttm_clock_gate u_gate (
            .clk         (clk),
            .enable      (accept && (write_pointer == 4'(k))),
            .test_enable (clock_gate_test),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= entry;
            end
        end

        assign storage[k] = word;

    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            overflow      <= 1'b0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
            fill     <= fill + 5'(accept) - 5'(pop);
            overflow <= push && !accept;
        end
    end

    assign record_valid = (fill != 5'd0);

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] head;
    logic [ENTRY_BITS-1:0] held;
    logic                  held_valid;
    logic                  read_clk;

    assign head = storage[read_pointer];

    ttm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_lo),
        .test_enable (clock_gate_test),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            held       <= '0;
            held_valid <= 1'b0;
        end else begin
            held       <= pop ? head : '0;
            held_valid <= pop;
        end
    end

    assign record = {held[60:55], held_valid, 1'b0, held[54:15], 1'b0, held[14:0]};

endmodule
