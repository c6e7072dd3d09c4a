// ============================================================================
// acquisition.sv : frame and code FFT, Doppler products and peak search
// ============================================================================

module acquisition (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clock_gate_test,
    input  logic             enable,
    input  logic [9:0]       code_seed,
    input  logic [9:0]       code_start,
    input  logic             code_load,
    input  logic             code_autostep,

    input  logic             frame_wr_en,
    input  logic             frame_wr_buffer,
    input  logic [9:0]       frame_wr_addr,
    input  logic [31:0]      frame_wr_data,
    input  logic             frame_done,
    input  logic             frame_done_buffer,
    input  logic [39:0]      frame_done_tag,

    input  logic             quiesce_req,
    input  logic             reinit,
    output logic             accepting,
    output logic             ready,
    output logic             busy,
    output logic             quiesce_ack,

    output logic             result_valid,
    output logic [39:0]      result_tag,
    output logic [4:0][16:0] result_peak,
    output logic [4:0][8:0]  result_lag,
    output logic [4:0][25:0] result_sum,

    output logic [3:0]       frame_req,
    output logic [3:0]       frame_we,
    output logic [3:0][8:0]  frame_addr,
    output logic [3:0][31:0] frame_wdata,
    input  logic [3:0][31:0] frame_rdata,

    output logic [1:0]       code_req,
    output logic [1:0]       code_we,
    output logic [1:0][8:0]  code_addr,
    output logic [1:0][31:0] code_wdata,
    input  logic [1:0][31:0] code_rdata,

    output logic [3:0]       work_rd_req,
    output logic [3:0][7:0]  work_rd_addr,
    input  logic [3:0][31:0] work_rdata,
    output logic [3:0]       work_wr_req,
    output logic [3:0][7:0]  work_wr_addr,
    output logic [3:0][31:0] work_wdata,

    output logic [1:0]       twiddle_req,
    output logic [1:0]       twiddle_we,
    output logic [1:0][7:0]  twiddle_addr,
    output logic [1:0][31:0] twiddle_wdata,
    input  logic [1:0][31:0] twiddle_rdata
);

    // ------------------------------------------------------------------
    // Hand-over, initialization and quiesce (free clock)
    // ------------------------------------------------------------------

    logic        datapath_clk;
    logic        datapath_idle;
    logic        sequencer_idle;
    logic        sequencer_finish;
    logic        initializer_active;
    logic        initializer_done;
    logic        router_quiet;

    logic        start_frame;
    logic        start_init;
    logic        init_pending;
    logic        load_pending;
    logic        active_buffer;
    logic [39:0] active_tag;
    logic        clock_linger;

    logic        accept_frame;
    logic        launch_init;
    logic        busy_next;
    logic        ready_next;
    logic        init_pending_next;

    assign accept_frame  = frame_done && !busy && ready && !quiesce_req;
    assign launch_init   = init_pending && !quiesce_req && !busy && !start_frame;
    assign datapath_idle = sequencer_idle && !initializer_active && !initializer_done && router_quiet;

    // A frame in progress is abandoned on a quiesce request
    always_comb begin
        busy_next = busy;
        if (accept_frame) begin
            busy_next = 1'b1;
        end else if (sequencer_finish || quiesce_req) begin
            busy_next = 1'b0;
        end
    end

    // MBIST overwrites the twiddle banks, so the table is rebuilt on reinit
    // once the quiesce request has dropped
    always_comb begin
        init_pending_next = init_pending;
        if (reinit) begin
            init_pending_next = 1'b1;
        end else if (launch_init) begin
            init_pending_next = 1'b0;
        end
    end

    always_comb begin
        ready_next = ready;
        if (quiesce_req || launch_init) begin
            ready_next = 1'b0;
        end else if (initializer_done) begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            start_frame   <= 1'b0;
            init_pending  <= 1'b1;
            start_init    <= 1'b0;
            ready         <= 1'b0;
            load_pending  <= 1'b1;
            accepting     <= 1'b0;
            quiesce_ack   <= 1'b0;
            clock_linger  <= 1'b0;
        end else begin
            busy         <= busy_next;
            start_frame  <= accept_frame;
            start_init   <= launch_init;
            init_pending <= init_pending_next;
            ready        <= ready_next;

            if (code_load) begin
                load_pending <= 1'b1;
            end else if (start_frame) begin
                load_pending <= 1'b0;
            end

            accepting    <= enable && ready_next && !busy_next && !init_pending_next && !quiesce_req;
            quiesce_ack  <= quiesce_req && datapath_idle && !busy && !frame_wr_en && !(|frame_req);
            clock_linger <= start_frame || start_init || busy || !datapath_idle;
        end
    end

    // ------------------------------------------------------------------
    // Datapath clock gate
    // ------------------------------------------------------------------

    logic gate_enable;

    assign gate_enable = start_frame || start_init || busy || !datapath_idle || clock_linger;

    ttm_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (clock_gate_test),
        .gated_clk   (datapath_clk)
    );

    // ------------------------------------------------------------------
    // Sequencer and code segment
    // ------------------------------------------------------------------

    logic       mode_dif;
    logic       mode_dit;
    logic       mode_product;
    logic [9:0] span_bit;
    logic [9:0] pair_bit;
    logic       source_work;
    logic       source_frame;
    logic       source_generator;
    logic       dest_work;
    logic       dest_frame;
    logic       dest_code;
    logic       dest_peak;
    logic       issue;
    logic       issue_lane1;
    logic [9:0] base;
    logic [8:0] exponent0;
    logic [8:0] exponent1;
    logic [9:0] code_position;
    logic       generate_step;
    logic       generating;
    logic       generation_done;
    logic       write_valid;
    logic       write_lane1;
    logic [9:0] write_base;
    logic       bin_start;
    logic [2:0] bin_index;
    logic       code_ready;
    logic       chip;

    acq_sequencer u_sequencer (
        .clk              (datapath_clk),
        .rst_n            (rst_n),
        .start            (start_frame),
        .abort            (quiesce_req),
        .code_ready       (code_ready),
        .idle             (sequencer_idle),
        .finish           (sequencer_finish),
        .mode_dif         (mode_dif),
        .mode_dit         (mode_dit),
        .mode_product     (mode_product),
        .span_bit         (span_bit),
        .pair_bit         (pair_bit),
        .source_work      (source_work),
        .source_frame     (source_frame),
        .source_generator (source_generator),
        .dest_work        (dest_work),
        .dest_frame       (dest_frame),
        .dest_code        (dest_code),
        .dest_peak        (dest_peak),
        .issue            (issue),
        .issue_lane1      (issue_lane1),
        .base             (base),
        .exponent0        (exponent0),
        .exponent1        (exponent1),
        .code_position    (code_position),
        .generate_step    (generate_step),
        .generating       (generating),
        .generation_done  (generation_done),
        .write_valid      (write_valid),
        .write_lane1      (write_lane1),
        .write_base       (write_base),
        .bin_start        (bin_start),
        .bin_index        (bin_index)
    );

    code_segment u_code_segment (
        .clk             (datapath_clk),
        .rst_n           (rst_n),
        .reload          (start_frame && load_pending),
        .seed            (code_seed),
        .start_chip      (code_start),
        .frame_start     (start_frame),
        .autostep        (code_autostep),
        .abort           (quiesce_req),
        .generate_step   (generate_step),
        .generating      (generating),
        .generation_done (generation_done),
        .frame_published (sequencer_finish),
        .chip            (chip),
        .ready           (code_ready)
    );

    // ------------------------------------------------------------------
    // Twiddle initializer
    // ------------------------------------------------------------------

    logic        table_write;
    logic [7:0]  table_address;
    logic [31:0] table_data;

    twiddle_initializer u_twiddle_initializer (
        .clk             (datapath_clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .start           (start_init),
        .abort           (quiesce_req),
        .active          (initializer_active),
        .done            (initializer_done),
        .write_request   (table_write),
        .write_address   (table_address),
        .write_data      (table_data)
    );

    // ------------------------------------------------------------------
    // Bank router and lanes
    // ------------------------------------------------------------------

    logic [31:0]      lane0_a;
    logic [31:0]      lane0_b;
    logic [31:0]      lane0_coefficient;
    logic [31:0]      lane1_a;
    logic [31:0]      lane1_b;
    logic [31:0]      lane1_coefficient;
    logic [31:0]      lane0_result_a;
    logic [31:0]      lane0_result_b;
    logic [31:0]      lane1_result_a;
    logic [31:0]      lane1_result_b;
    logic [1:0]       frame_read;
    logic [1:0][8:0]  frame_read_row;
    logic [1:0]       frame_write;
    logic [1:0][8:0]  frame_write_row;
    logic [1:0][31:0] frame_write_data;

    bank_router u_bank_router (
        .clk               (datapath_clk),
        .rst_n             (rst_n),
        .abort             (quiesce_req),
        .buffer            (active_buffer),
        .mode_dit          (mode_dit),
        .mode_product      (mode_product),
        .span_bit          (span_bit),
        .pair_bit          (pair_bit),
        .source_work       (source_work),
        .source_frame      (source_frame),
        .source_generator  (source_generator),
        .dest_work         (dest_work),
        .dest_frame        (dest_frame),
        .dest_code         (dest_code),
        .issue             (issue),
        .issue_lane1       (issue_lane1),
        .base              (base),
        .exponent0         (exponent0),
        .exponent1         (exponent1),
        .code_position     (code_position),
        .chip              (chip),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_data        (table_data),
        .lane0_a           (lane0_a),
        .lane0_b           (lane0_b),
        .lane0_coefficient (lane0_coefficient),
        .lane1_a           (lane1_a),
        .lane1_b           (lane1_b),
        .lane1_coefficient (lane1_coefficient),
        .write_valid       (write_valid),
        .write_lane1       (write_lane1),
        .write_base        (write_base),
        .lane0_result_a    (lane0_result_a),
        .lane0_result_b    (lane0_result_b),
        .lane1_result_a    (lane1_result_a),
        .lane1_result_b    (lane1_result_b),
        .frame_read        (frame_read),
        .frame_read_row    (frame_read_row),
        .frame_write       (frame_write),
        .frame_write_row   (frame_write_row),
        .frame_write_data  (frame_write_data),
        .frame_rdata       (frame_rdata),
        .code_req          (code_req),
        .code_we           (code_we),
        .code_addr         (code_addr),
        .code_wdata        (code_wdata),
        .code_rdata        (code_rdata),
        .work_rd_req       (work_rd_req),
        .work_rd_addr      (work_rd_addr),
        .work_rdata        (work_rdata),
        .work_wr_req       (work_wr_req),
        .work_wr_addr      (work_wr_addr),
        .work_wdata        (work_wdata),
        .twiddle_req       (twiddle_req),
        .twiddle_we        (twiddle_we),
        .twiddle_addr      (twiddle_addr),
        .twiddle_wdata     (twiddle_wdata),
        .twiddle_rdata     (twiddle_rdata),
        .quiet             (router_quiet)
    );

    butterfly_lane u_lane0 (
        .clk           (datapath_clk),
        .rst_n         (rst_n),
        .stage_dif     (mode_dif),
        .stage_dit     (mode_dit),
        .stage_product (mode_product),
        .operand_a     (lane0_a),
        .operand_b     (lane0_b),
        .coefficient   (lane0_coefficient),
        .result_a      (lane0_result_a),
        .result_b      (lane0_result_b)
    );

    butterfly_lane u_lane1 (
        .clk           (datapath_clk),
        .rst_n         (rst_n),
        .stage_dif     (mode_dif),
        .stage_dit     (mode_dit),
        .stage_product (mode_product),
        .operand_a     (lane1_a),
        .operand_b     (lane1_b),
        .coefficient   (lane1_coefficient),
        .result_a      (lane1_result_a),
        .result_b      (lane1_result_b)
    );

    // ------------------------------------------------------------------
    // Peak finder
    // ------------------------------------------------------------------

    logic [4:0][16:0] bin_peak;
    logic [4:0][8:0]  bin_lag;
    logic [4:0][25:0] bin_sum;

    peak_finder u_peak_finder (
        .clk             (datapath_clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .sample_valid    (write_valid && dest_peak && !quiesce_req),
        .sample0         (lane0_result_a),
        .sample1         (lane1_result_a),
        .lag             (write_base[8:0]),
        .bin_start       (bin_start),
        .bin_index       (bin_index),
        .peak            (bin_peak),
        .peak_lag        (bin_lag),
        .magnitude_sum   (bin_sum)
    );

    // ------------------------------------------------------------------
    // Frame banks (free clock, the writer uses them between frames)
    // ------------------------------------------------------------------

    frame_router u_frame_router (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .writer_enable   (frame_wr_en),
        .writer_buffer   (frame_wr_buffer),
        .writer_address  (frame_wr_addr),
        .writer_data     (frame_wr_data),
        .owned           (busy),
        .owned_buffer    (active_buffer),
        .read            (frame_read),
        .read_row        (frame_read_row),
        .write           (frame_write),
        .write_row       (frame_write_row),
        .write_data      (frame_write_data),
        .frame_req       (frame_req),
        .frame_we        (frame_we),
        .frame_addr      (frame_addr),
        .frame_wdata     (frame_wdata)
    );

    // ------------------------------------------------------------------
    // Frame tag and published results
    // ------------------------------------------------------------------

    logic publish;
    logic result_clk;

    assign publish = sequencer_finish && busy;

    ttm_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (publish || accept_frame),
        .test_enable (clock_gate_test),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= publish;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_buffer <= 1'b0;
            active_tag    <= '0;
            result_tag    <= '0;
            result_peak   <= '0;
            result_lag    <= '0;
            result_sum    <= '0;
        end else begin
            if (accept_frame) begin
                active_buffer <= frame_done_buffer;
                active_tag    <= frame_done_tag;
            end
            if (publish) begin
                result_tag  <= active_tag;
                result_peak <= bin_peak;
                result_lag  <= bin_lag;
                result_sum  <= bin_sum;
            end
        end
    end

endmodule
