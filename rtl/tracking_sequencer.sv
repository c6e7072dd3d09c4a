// ============================================================================
// tracking_sequencer.sv : shared loop filter and epoch record builder
// ============================================================================

module tracking_sequencer #(
    parameter int CHANNELS = 3
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clock_gate_test,
    input  logic                       parity,
    input  logic [39:0]                handled_count,
    input  logic [CHANNELS-1:0]        dump_done,
    input  logic [CHANNELS-1:0]        running,
    input  logic [CHANNELS-1:0][31:0]  dump_word,
    input  logic [CHANNELS-1:0][15:0]  dump_fraction,
    input  logic [CHANNELS-1:0]        dump_skipped,
    input  logic [CHANNELS-1:0][31:0]  fc,
    input  logic [CHANNELS-1:0][31:0]  ci,
    input  logic [CHANNELS-1:0][15:0]  prompt_i,
    input  logic [CHANNELS-1:0][15:0]  prompt_q,
    input  logic [CHANNELS-1:0][27:0]  gains,
    input  logic [CHANNELS-1:0][31:0]  lock_thr,
    output logic [CHANNELS-1:0]        dump_shift,
    output logic [CHANNELS-1:0]        loop_write_fc,
    output logic [CHANNELS-1:0]        loop_write,
    output logic [31:0]                loop_fc,
    output logic [31:0]                loop_dcf,
    output logic [31:0]                loop_ci,
    output logic [15:0]                loop_prompt_i,
    output logic [15:0]                loop_prompt_q,
    output logic [15:0]                loop_q,
    output logic [31:0]                loop_prompt_env,
    output logic [1:0]                 loop_lock,
    output logic                       epoch_valid,
    output logic [1:0]                 epoch_channel,
    output logic [39:0]                epoch_count,
    output logic [15:0]                epoch_fraction,
    output logic [1:0]                 epoch_lock
);

    // ------------------------------------------------------------------------
    // Queue of channel sets, one entry per sample with epochs
    // ------------------------------------------------------------------------

    // An entry keeps the low bits of the sample count. The epoch is taken up
    // within a few samples, so the full count is rebuilt from the current one.
    logic [CHANNELS-1:0][CHANNELS-1:0] queue_mask;
    logic [CHANNELS-1:0][3:0]          queue_count;
    logic [2:0]                        queue_fill;
    logic [CHANNELS-1:0]               batch;
    logic [3:0]                        batch_count;
    logic                              busy;
    logic                              take;
    logic                              pick;
    logic [1:0]                        pick_channel;
    logic [CHANNELS-1:0]               pick_mask;

    assign take = !busy && (batch == '0) && (queue_fill != 3'd0);
    assign pick = !busy && (batch != '0);

    always_comb begin
        pick_channel = '0;
        pick_mask    = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (batch[c]) begin
                pick_channel = 2'(c);
                pick_mask    = '0;
                pick_mask[c] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_mask  <= '0;
            queue_count <= '0;
            queue_fill  <= '0;
            batch       <= '0;
            batch_count <= '0;
        end else begin
            for (int e = 0; e < CHANNELS; e++) begin
                if (take) begin
                    queue_mask[e]  <= (e == CHANNELS - 1) ? '0 : queue_mask[e+1];
                    queue_count[e] <= (e == CHANNELS - 1) ? '0 : queue_count[e+1];
                end
                if ((|dump_done) && (3'(e) == queue_fill - 3'(take))) begin
                    queue_mask[e]  <= dump_done;
                    queue_count[e] <= handled_count[3:0];
                end
            end
            queue_fill <= queue_fill + 3'(|dump_done) - 3'(take);
            if (take) begin
                batch       <= queue_mask[0];
                batch_count <= queue_count[0];
            end else if (pick) begin
                batch <= batch & ~pick_mask;
            end
        end
    end

    // Every channel has at most one epoch waiting
    assert property (@(posedge clk) disable iff (!rst_n)
        (|dump_done) |-> (queue_fill < 3'(CHANNELS)));

    // ------------------------------------------------------------------------
    // Epoch steps
    // ------------------------------------------------------------------------

    localparam logic [4:0] LAST_TICK = 5'd21;

    logic [1:0]  channel;
    logic        env_done;
    logic        reading;
    logic [2:0]  read_count;
    logic        computing;
    logic [4:0]  tick;
    logic        capture;

    assign capture = reading && ((read_count != 3'd0) || !parity);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel    <= '0;
            busy       <= 1'b0;
            reading    <= 1'b0;
            read_count <= '0;
            computing  <= 1'b0;
            tick       <= '0;
        end else begin
            if (pick && |(running & pick_mask)) begin
                channel    <= pick_channel;
                busy       <= 1'b1;
                reading    <= 1'b1;
                read_count <= '0;
            end
            if (capture) begin
                read_count <= read_count + 3'd1;
                if (read_count == 3'd5) begin
                    reading <= 1'b0;
                end
            end
            if (env_done) begin
                computing <= 1'b1;
                tick      <= '0;
            end else if (computing) begin
                tick <= tick + 5'd1;
                if (tick == LAST_TICK) begin
                    computing <= 1'b0;
                    busy      <= 1'b0;
                end
            end
        end
    end

    // Values of the channel in work
    logic [CHANNELS-1:0] channel_mask;
    logic [31:0]         word_now;
    logic [15:0]         fraction_now;
    logic                skipped_now;
    logic [31:0]         fc_now;
    logic [31:0]         ci_now;
    logic [15:0]         prompt_i_now;
    logic [15:0]         prompt_q_now;
    logic [27:0]         gains_now;
    logic [31:0]         lock_thr_now;

    always_comb begin
        channel_mask = '0;
        word_now     = '0;
        fraction_now = '0;
        skipped_now  = 1'b0;
        fc_now       = '0;
        ci_now       = '0;
        prompt_i_now = '0;
        prompt_q_now = '0;
        gains_now    = '0;
        lock_thr_now = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (channel == 2'(c)) begin
                channel_mask[c] = 1'b1;
                word_now        = dump_word[c];
                fraction_now    = dump_fraction[c];
                skipped_now     = dump_skipped[c];
                fc_now          = fc[c];
                ci_now          = ci[c];
                prompt_i_now    = prompt_i[c];
                prompt_q_now    = prompt_q[c];
                gains_now       = gains[c];
                lock_thr_now    = lock_thr[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Envelopes of E, P and L from the dumped sums
    // ------------------------------------------------------------------------

    logic        word_last;
    logic [31:0] magnitude;
    logic [31:0] half_envelope;
    logic [32:0] envelope_sum;
    logic [32:0] env_early;
    logic [32:0] env_prompt;
    logic [32:0] env_late;
    logic [15:0] prompt_i_new;
    logic [15:0] prompt_q_new;
    logic [15:0] prompt_scaled;

    assign magnitude     = word_now[31] ? (32'd0 - word_now) : word_now;
    assign envelope_sum  = {1'b0, half_envelope} + {1'b0, magnitude};
    assign prompt_scaled = (word_now[31:27] == 5'b00000 || word_now[31:27] == 5'b11111)
                         ? word_now[27:12] : (word_now[31] ? 16'h8000 : 16'h7fff);

    // A dump ring is read once, in the order E.I, E.Q, P.I, P.Q, L.I, L.Q
    assign dump_shift = capture ? channel_mask : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_last <= 1'b0;
            env_done  <= 1'b0;
        end else begin
            word_last <= capture && (read_count == 3'd5);
            env_done  <= word_last;
        end
    end

    logic [5:0] word_slot;
    logic       half_clk;
    logic       early_clk;
    logic       prompt_clk;
    logic       late_clk;
    logic       prompt_i_clk;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            word_slot[k] = capture && (read_count == 3'(k));
        end
    end

    ttm_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (word_slot[0] || word_slot[2] || word_slot[4]),
        .test_enable (clock_gate_test),
        .gated_clk   (half_clk)
    );

    ttm_clock_gate u_early_gate (
        .clk         (clk),
        .enable      (word_slot[1]),
        .test_enable (clock_gate_test),
        .gated_clk   (early_clk)
    );

    ttm_clock_gate u_prompt_gate (
        .clk         (clk),
        .enable      (word_slot[3]),
        .test_enable (clock_gate_test),
        .gated_clk   (prompt_clk)
    );

    ttm_clock_gate u_late_gate (
        .clk         (clk),
        .enable      (word_slot[5]),
        .test_enable (clock_gate_test),
        .gated_clk   (late_clk)
    );

    ttm_clock_gate u_prompt_i_gate (
        .clk         (clk),
        .enable      (word_slot[2]),
        .test_enable (clock_gate_test),
        .gated_clk   (prompt_i_clk)
    );

    always_ff @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_envelope <= '0;
        end else begin
            half_envelope <= magnitude;
        end
    end

    always_ff @(posedge early_clk or negedge rst_n) begin
        if (!rst_n) begin
            env_early <= '0;
        end else begin
            env_early <= envelope_sum;
        end
    end

    always_ff @(posedge prompt_clk or negedge rst_n) begin
        if (!rst_n) begin
            env_prompt   <= '0;
            prompt_q_new <= '0;
        end else begin
            env_prompt   <= envelope_sum;
            prompt_q_new <= prompt_scaled;
        end
    end

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            env_late <= '0;
        end else begin
            env_late <= envelope_sum;
        end
    end

    always_ff @(posedge prompt_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i_new <= '0;
        end else begin
            prompt_i_new <= prompt_scaled;
        end
    end


    // ------------------------------------------------------------------------
    // Discriminator: q = (E - L) * 2^15 / (E + L), truncated toward zero
    // ------------------------------------------------------------------------

    // The envelopes hold until the next pick, so their sum and difference
    // need no registers of their own
    logic [33:0]        denominator;
    logic [33:0]        difference;
    logic [34:0]        remainder;
    logic [35:0]        trial;
    logic [15:0]        quotient;
    logic [15:0]        quotient_clamped;
    logic               dividing;
    logic signed [16:0] q;
    logic               divider_clk;
    logic               q_clk;

    assign denominator = {1'b0, env_early} + {1'b0, env_late};
    assign difference  = {1'b0, env_early} - {1'b0, env_late};
    assign trial       = {1'b0, remainder} - {2'b00, denominator};
    assign dividing    = computing && (tick >= 5'd1) && (tick <= 5'd17);

    // Only E > 0 with L = 0 reaches 32768
    assign quotient_clamped = quotient[15] ? 16'h7fff : quotient;

    ttm_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (dividing),
        .test_enable (clock_gate_test),
        .gated_clk   (divider_clk)
    );

    ttm_clock_gate u_q_gate (
        .clk         (clk),
        .enable      (computing && (tick == 5'd18)),
        .test_enable (clock_gate_test),
        .gated_clk   (q_clk)
    );

    // The quotient bit shifted in at tick 1 leaves again by tick 17
    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            quotient  <= '0;
        end else begin
            if (tick == 5'd1) begin
                remainder <= difference[33] ? {1'b0, 34'd0 - difference} : {1'b0, difference};
            end else if (!trial[35]) begin
                remainder <= {trial[33:0], 1'b0};
            end else begin
                remainder <= {remainder[33:0], 1'b0};
            end
            quotient <= {quotient[14:0], !trial[35]};
        end
    end

    always_ff @(posedge q_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= '0;
        end else if (denominator == '0) begin
            q <= '0;
        end else if (difference[33]) begin
            q <= -signed'({1'b0, quotient_clamped});
        end else begin
            q <= signed'({1'b0, quotient_clamped});
        end
    end

    // ------------------------------------------------------------------------
    // Carrier aid, cross and dot on one multiplier
    // ------------------------------------------------------------------------

    logic [3:0]         k1;
    logic [3:0]         k2;
    logic [3:0]         kf;
    logic signed [15:0] aid_gain;
    logic signed [16:0] operand_a;
    logic signed [15:0] operand_b;
    logic               operand_accumulate;
    logic signed [32:0] product;
    logic signed [33:0] aid_sum;
    logic signed [32:0] cross_product;
    logic               operand_clk;
    logic               aid_clk;
    logic               cross_clk;

    assign k1        = gains_now[3:0];
    assign k2        = gains_now[7:4];
    assign kf        = gains_now[11:8];
    assign aid_gain  = gains_now[27:12];

    ttm_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (computing && (tick >= 5'd1) && (tick <= 5'd7)),
        .test_enable (clock_gate_test),
        .gated_clk   (operand_clk)
    );

    // Aid halves at ticks 1 and 2, cross at 3 and 4 and dot at 6 and 7. A
    // product is ready two cycles after its operands, and the product of the
    // tick 5 operands is never read.
    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
        end else if (tick == 5'd1) begin
            operand_a <= signed'({1'b0, fc_now[15:0]});
            operand_b <= aid_gain;
        end else if (tick == 5'd2) begin
            operand_a <= 17'(signed'(fc_now[31:16]));
            operand_b <= aid_gain;
        end else if (tick == 5'd3) begin
            operand_a <= 17'(signed'(prompt_i_now));
            operand_b <= signed'(prompt_q_new);
        end else if (tick == 5'd4) begin
            operand_a <= 17'sd0 - 17'(signed'(prompt_q_now));
            operand_b <= signed'(prompt_i_new);
        end else if (tick == 5'd7) begin
            operand_a <= 17'(signed'(prompt_q_now));
            operand_b <= signed'(prompt_q_new);
        end else begin
            operand_a <= 17'(signed'(prompt_i_now));
            operand_b <= signed'(prompt_i_new);
        end
    end

    // Cross and dot sum two products in the multiplier
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_accumulate <= 1'b0;
        end else begin
            operand_accumulate <= computing && (tick == 5'd4 || tick == 5'd7);
        end
    end

    tracking_multiplier #(
        .A_BITS  (17),
        .B_BITS  (16),
        .PARTIAL (1'b0)
    ) u_multiplier (
        .clk        (clk),
        .rst_n      (rst_n),
        .a          (operand_a),
        .b          (operand_b),
        .accumulate (operand_accumulate),
        .product    (product)
    );

    ttm_clock_gate u_aid_gate (
        .clk         (clk),
        .enable      (computing && (tick == 5'd3 || tick == 5'd4)),
        .test_enable (clock_gate_test),
        .gated_clk   (aid_clk)
    );

    ttm_clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (computing && (tick == 5'd6)),
        .test_enable (clock_gate_test),
        .gated_clk   (cross_clk)
    );

    // aid = (fc * gain) >>> 24, from the low and high halves of fc
    always_ff @(posedge aid_clk or negedge rst_n) begin
        if (!rst_n) begin
            aid_sum <= '0;
        end else if (tick == 5'd3) begin
            aid_sum <= 34'(product >>> 16);
        end else begin
            aid_sum <= aid_sum + 34'(product);
        end
    end

    always_ff @(posedge cross_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_product <= '0;
        end else begin
            cross_product <= product;
        end
    end

    // ------------------------------------------------------------------------
    // Loop updates and lock flags
    // ------------------------------------------------------------------------

    // The dot product is read straight from the multiplier at tick 9
    logic signed [32:0] dot_product;
    logic [32:0]        cross_magnitude;
    logic               code_lock_now;
    logic               code_lock;
    logic               carrier_lock;
    logic [31:0]        aid;
    logic [31:0]        q_wide;
    logic [31:0]        q_shifted;
    logic [31:0]        ci_new;
    logic               ci_clk;

    assign dot_product     = product;
    assign aid             = 32'(aid_sum >>> 8);
    assign q_wide          = 32'(q);
    assign q_shifted       = q_wide << ((tick == 5'd19) ? k2 : k1);
    assign cross_magnitude = cross_product[32] ? (33'd0 - cross_product) : cross_product;
    assign code_lock_now   = (env_prompt > {1'b0, lock_thr_now})
                          && ({1'b0, env_prompt, 2'b00} > ({2'b00, denominator} + {1'b0, denominator, 1'b0}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_lock    <= 1'b0;
            carrier_lock <= 1'b0;
        end else if (computing && tick == 5'd9) begin
            code_lock    <= code_lock_now;
            carrier_lock <= code_lock_now && !dot_product[32] && (dot_product != '0)
                         && ({cross_magnitude, 3'b000} < {3'b000, dot_product});
        end
    end

    ttm_clock_gate u_ci_gate (
        .clk         (clk),
        .enable      (computing && (tick == 5'd19)),
        .test_enable (clock_gate_test),
        .gated_clk   (ci_clk)
    );

    always_ff @(posedge ci_clk or negedge rst_n) begin
        if (!rst_n) begin
            ci_new <= '0;
        end else begin
            ci_new <= ci_now + q_shifted;
        end
    end

    // ------------------------------------------------------------------------
    // Record and write-back
    // ------------------------------------------------------------------------

    logic [17:0] base;
    logic [17:0] time_offset;
    logic [39:0] count_addend;
    logic        count_clk;

    // An epoch after a skipped P = 0 lies one sample back, so b goes negative
    assign base         = (skipped_now ? 18'd0 : 18'd32768) - {3'b000, fraction_now[15:1]}
                        - {17'd0, fraction_now[0]};
    assign time_offset  = base - 18'(q) - 18'd16384;

    // Rebuild the count of the epoch sample at the pick, then add the carry
    // of the record time
    assign count_addend = computing ? {{37{time_offset[17]}}, time_offset[17:15]}
                                    : (40'd0 - {36'd0, handled_count[3:0] - batch_count});

    ttm_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (pick || (computing && tick == 5'd19)),
        .test_enable (clock_gate_test),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= '0;
        end else begin
            epoch_count <= (computing ? epoch_count : handled_count) + count_addend;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_valid <= 1'b0;
            loop_write  <= '0;
        end else begin
            epoch_valid <= computing && (tick == 5'd19);
            loop_write  <= '0;
            if (computing && tick == 5'd20) begin
                loop_write <= channel_mask;
            end
        end
    end

    // The carrier frequency goes to the channel at tick 9, the code frequency
    // with the other loop values in the write-back cycle after tick 20
    assign loop_write_fc   = (computing && tick == 5'd9) ? channel_mask : '0;
    assign epoch_channel   = channel;
    assign epoch_fraction  = {1'b0, time_offset[14:0]};
    assign epoch_lock      = {carrier_lock, code_lock};
    assign loop_fc         = fc_now + 32'(cross_product >>> kf);
    assign loop_dcf        = ci_new + aid + q_shifted;
    assign loop_ci         = ci_new;
    assign loop_prompt_i   = prompt_i_new;
    assign loop_prompt_q   = prompt_q_new;
    assign loop_q          = 16'(q);
    assign loop_prompt_env = env_prompt[32] ? 32'hffff_ffff : env_prompt[31:0];
    assign loop_lock       = {carrier_lock, code_lock};

endmodule
