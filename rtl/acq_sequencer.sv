// ============================================================================
// acq_sequencer.sv : FFT pass program, address walk and pipeline tags
// ============================================================================

module acq_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       abort,
    input  logic       code_ready,
    output logic       idle,
    output logic       finish,
    output logic       mode_dif,
    output logic       mode_dit,
    output logic       mode_product,
    output logic [9:0] span_bit,
    output logic [9:0] pair_bit,
    output logic       source_work,
    output logic       source_frame,
    output logic       source_generator,
    output logic       dest_work,
    output logic       dest_frame,
    output logic       dest_code,
    output logic       dest_peak,
    output logic       issue,
    output logic       issue_lane1,
    output logic [9:0] base,
    output logic [8:0] exponent0,
    output logic [8:0] exponent1,
    output logic [9:0] code_position,
    output logic       generate_step,
    output logic       generating,
    output logic       generation_done,
    output logic       write_valid,
    output logic       write_lane1,
    output logic [9:0] write_base,
    output logic       bin_start,
    output logic [2:0] bin_index
);

    localparam logic [1:0] PASS_FRAME = 2'd0;
    localparam logic [1:0] PASS_CODE  = 2'd1;
    localparam logic [1:0] PASS_BINS  = 2'd2;

    localparam logic [1:0] STATE_IDLE   = 2'd0;
    localparam logic [1:0] STATE_RUN    = 2'd1;
    localparam logic [1:0] STATE_DRAIN  = 2'd2;
    localparam logic [1:0] STATE_FINISH = 2'd3;

    // Pipeline depth from the address register to the lane output register
    localparam int DEPTH = 7;

    logic [1:0] state;
    logic [1:0] pass;
    logic [2:0] bin;
    logic [3:0] stage;
    logic [9:0] walk;

    // Stage configuration
    logic [9:0] walk_mask;
    logic [9:0] low_mask;
    logic [3:0] exponent_shift;
    logic       two_lanes;
    logic [2:0] doppler;

    // Next stage of the program
    logic [1:0] next_pass;
    logic [2:0] next_bin;
    logic [3:0] next_stage;
    logic       program_end;
    logic       next_needs_code;

    always_comb begin
        next_pass   = pass;
        next_bin    = bin;
        next_stage  = stage + 4'd1;
        program_end = 1'b0;
        if (stage == 4'd10) begin
            next_stage = 4'd1;
            if (pass == PASS_FRAME) begin
                next_pass = PASS_CODE;
            end else if (pass == PASS_CODE) begin
                next_pass  = PASS_BINS;
                next_bin   = 3'd0;
                next_stage = 4'd0;
            end else if (bin == 3'd4) begin
                program_end = 1'b1;
            end else begin
                next_bin   = bin + 3'd1;
                next_stage = 4'd0;
            end
        end
    end

    assign next_needs_code = (next_pass == PASS_CODE) && (next_stage == 4'd1);

    // Configuration of the stage about to start
    logic       set_dif;
    logic       set_dit;
    logic       set_product;
    logic [3:0] set_span;
    logic [3:0] set_pair;
    logic       set_two_lanes;
    logic [9:0] set_span_bit;
    logic [9:0] set_pair_bit;

    logic [1:0] setup_pass;
    logic [2:0] setup_bin;
    logic [3:0] setup_stage;

    assign setup_pass  = (state == STATE_IDLE) ? PASS_FRAME : next_pass;
    assign setup_bin   = (state == STATE_IDLE) ? 3'd0 : next_bin;
    assign setup_stage = (state == STATE_IDLE) ? 4'd1 : next_stage;

    always_comb begin
        set_dif       = (setup_pass != PASS_BINS);
        set_product   = (setup_pass == PASS_BINS) && (setup_stage == 4'd0);
        set_dit       = (setup_pass == PASS_BINS) && (setup_stage != 4'd0);
        set_span      = 4'd9;
        set_two_lanes = 1'b1;
        if (set_dif) begin
            set_span = 4'd10 - setup_stage;
            if (setup_stage == 4'd10) begin
                set_two_lanes = 1'b0;
            end
            if ((setup_pass == PASS_FRAME) && (setup_stage == 4'd1)) begin
                set_two_lanes = 1'b0;
            end
        end else if (set_dit) begin
            set_span = setup_stage - 4'd1;
        end
        // Pair the two lanes' butterflies across an address bit whose bank
        // column differs from the span bit's, so four banks are hit
        if (set_product || (set_span == 4'd9)) begin
            set_pair = 4'd0;
        end else begin
            set_pair = set_span ^ 4'd1;
        end
        set_span_bit = 10'd1 << set_span;
        set_pair_bit = 10'd1 << set_pair;
    end

    // Address walk
    logic [9:0] walk_filled;
    logic       walk_last;
    logic [9:0] walk_next;

    assign walk_filled = walk | walk_mask;
    assign walk_last   = &walk_filled;
    assign walk_next   = (walk_filled + 10'd1) & ~walk_mask;

    // Issue
    logic clear;
    logic [DEPTH-1:0] valid_pipe;
    logic [DEPTH-1:0] lane1_pipe;
    logic [9:0]       base_pipe [DEPTH];

    assign clear = ~|valid_pipe;
    assign issue = (state == STATE_RUN) && !abort;
    assign issue_lane1 = issue && two_lanes;

    function automatic logic [9:0] reverse10(input logic [9:0] value);
        logic [9:0] reversed;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            reversed[bit_index] = value[9 - bit_index];
        end
        return reversed;
    endfunction

    logic [9:0] position1;
    logic [9:0] shifted0;
    logic [9:0] shifted1;
    logic [9:0] code_index;

    assign base       = mode_product ? reverse10(walk) : walk;
    assign position1  = base ^ pair_bit;
    assign shifted0   = (base & low_mask) << exponent_shift;
    assign shifted1   = (position1 & low_mask) << exponent_shift;
    assign exponent0  = shifted0[8:0];
    assign exponent1  = shifted1[8:0];
    assign code_index = walk - {{7{doppler[2]}}, doppler};
    assign code_position = reverse10(code_index);

    assign generating      = (state == STATE_RUN) && source_generator;
    assign generate_step   = issue && source_generator;
    assign generation_done = generate_step && walk_last;

    // Program and stage registers
    logic setup;
    logic finish_next;

    always_comb begin
        setup       = 1'b0;
        finish_next = 1'b0;
        if (!abort) begin
            if (state == STATE_IDLE) begin
                setup = start;
            end else if ((state == STATE_DRAIN) && clear) begin
                if (program_end) begin
                    finish_next = 1'b1;
                end else begin
                    setup = !next_needs_code || code_ready;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            pass             <= PASS_FRAME;
            bin              <= 3'd0;
            stage            <= 4'd1;
            walk             <= '0;
            mode_dif         <= 1'b0;
            mode_dit         <= 1'b0;
            mode_product     <= 1'b0;
            span_bit         <= '0;
            pair_bit         <= '0;
            walk_mask        <= '0;
            low_mask         <= '0;
            exponent_shift   <= '0;
            two_lanes        <= 1'b0;
            doppler          <= '0;
            source_work      <= 1'b0;
            source_frame     <= 1'b0;
            source_generator <= 1'b0;
            dest_work        <= 1'b0;
            dest_frame       <= 1'b0;
            dest_code        <= 1'b0;
            dest_peak        <= 1'b0;
            finish           <= 1'b0;
            bin_start        <= 1'b0;
            bin_index        <= '0;
        end else begin
            finish    <= finish_next;
            bin_start <= setup && set_product;
            if (abort) begin
                state <= STATE_IDLE;
            end else if (setup) begin
                state            <= STATE_RUN;
                pass             <= setup_pass;
                bin              <= setup_bin;
                stage            <= setup_stage;
                walk             <= '0;
                mode_dif         <= set_dif;
                mode_dit         <= set_dit;
                mode_product     <= set_product;
                span_bit         <= set_span_bit;
                pair_bit         <= set_pair_bit;
                walk_mask        <= set_product ? 10'h200 :
                                    (set_span_bit | (set_two_lanes ? set_pair_bit : 10'h000));
                low_mask         <= set_span_bit - 10'd1;
                exponent_shift   <= 4'd9 - set_span;
                two_lanes        <= set_two_lanes;
                doppler          <= setup_bin - 3'd2;
                source_work      <= !set_product && (setup_stage != 4'd1 || setup_pass == PASS_BINS);
                source_frame     <= (setup_pass == PASS_FRAME) && (setup_stage == 4'd1);
                source_generator <= (setup_pass == PASS_CODE) && (setup_stage == 4'd1);
                dest_work        <= set_product || (setup_stage != 4'd10);
                dest_frame       <= (setup_pass == PASS_FRAME) && (setup_stage == 4'd10);
                dest_code        <= (setup_pass == PASS_CODE) && (setup_stage == 4'd10);
                dest_peak        <= (setup_pass == PASS_BINS) && (setup_stage == 4'd10);
                bin_index        <= setup_bin;
            end else if (finish_next) begin
                state <= STATE_FINISH;
            end else if (state == STATE_FINISH) begin
                state <= STATE_IDLE;
            end else if (issue) begin
                walk <= walk_next;
                if (walk_last) begin
                    state <= STATE_DRAIN;
                end
            end
        end
    end

    // Pipeline tags from the address register to the lane output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            lane1_pipe <= '0;
            for (int index = 0; index < DEPTH; index++) begin
                base_pipe[index] <= '0;
            end
        end else begin
            if (abort) begin
                valid_pipe <= '0;
                lane1_pipe <= '0;
            end else begin
                valid_pipe <= {valid_pipe[DEPTH-2:0], issue};
                lane1_pipe <= {lane1_pipe[DEPTH-2:0], issue_lane1};
            end
            base_pipe[0] <= base;
            for (int index = 1; index < DEPTH; index++) begin
                base_pipe[index] <= base_pipe[index-1];
            end
        end
    end

    assign write_valid = valid_pipe[DEPTH-1];
    assign write_lane1 = lane1_pipe[DEPTH-1];
    assign write_base  = base_pipe[DEPTH-1];

    assign idle = (state == STATE_IDLE) && clear && !finish && !bin_start;

endmodule
