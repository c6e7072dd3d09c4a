// ============================================================================
// tracking_channel.sv : one early, prompt and late correlator channel
// ============================================================================

module tracking_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_gate_test,
    input  logic [19:1] step,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic [31:0] sample_count,
    input  logic        enable,
    input  logic [9:0]  seed,
    input  logic [9:0]  start_chip,
    input  logic [31:0] start_count,
    input  logic [31:0] carrier,
    input  logic [31:0] code_freq,
    input  logic [27:0] gains_in,
    input  logic [31:0] lock_thr_in,
    input  logic        dump_shift,
    input  logic        loop_write_fc,
    input  logic        loop_write,
    input  logic [31:0] loop_fc,
    input  logic [31:0] loop_dcf,
    input  logic [31:0] loop_ci,
    input  logic [15:0] loop_prompt_i,
    input  logic [15:0] loop_prompt_q,
    input  logic [15:0] loop_q,
    input  logic [31:0] loop_prompt_env,
    input  logic [1:0]  loop_lock,
    output logic        active,
    output logic        running,
    output logic        dump_done,
    output logic [31:0] dump_word,
    output logic [15:0] dump_fraction,
    output logic        dump_skipped,
    output logic [31:0] fc,
    output logic [31:0] ci,
    output logic [15:0] prompt_i,
    output logic [15:0] prompt_q,
    output logic [27:0] gains,
    output logic [31:0] lock_thr,
    output logic        code_lock,
    output logic        carrier_lock,
    output logic [15:0] q_last,
    output logic [31:0] prompt_env
);

    // ------------------------------------------------------------------------
    // Code generator, stepped to the start chip while idle
    // ------------------------------------------------------------------------

    logic [9:0]  held_seed;
    logic [9:0]  held_start;
    logic [9:0]  code_index;
    logic        changed;
    logic        reload;
    logic        ready;
    logic        stepping;
    logic        start_now;
    logic        code_step;
    logic        chip;
    logic        chip_next;
    logic        reload_clk;
    logic        index_clk;

    assign changed   = (seed != held_seed) || (start_chip != held_start);
    assign reload    = enable && !running && (!active || changed);
    assign ready     = active && !changed && (code_index == held_start);
    assign stepping  = enable && !running && !reload && (code_index != held_start);
    assign start_now = step[1] && enable && ready && !running && (sample_count == start_count);

    gold_code u_gold_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (reload),
        .seed      (seed),
        .advance   (running ? code_step : stepping),
        .chip      (chip),
        .chip_next (chip_next),
        .epoch     ()
    );

    ttm_clock_gate u_reload_gate (
        .clk         (clk),
        .enable      (reload),
        .test_enable (clock_gate_test),
        .gated_clk   (reload_clk)
    );

    ttm_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (reload || stepping),
        .test_enable (clock_gate_test),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge reload_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_seed  <= '0;
            held_start <= '0;
        end else begin
            held_seed  <= seed;
            held_start <= start_chip;
        end
    end

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_index <= '0;
        end else if (reload) begin
            code_index <= '0;
        end else begin
            code_index <= code_index + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active  <= 1'b0;
            running <= 1'b0;
        end else begin
            active <= enable;
            if (!enable) begin
                running <= 1'b0;
            end else if (start_now) begin
                running <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample n, handled when sample n+1 arrives
    // ------------------------------------------------------------------------

    logic [10:0] half_chip;
    logic [31:0] delta;
    logic [31:0] theta;
    logic [31:0] dcf;
    logic [31:0] fc_next;
    logic [31:0] dcf_next;
    logic [3:0]  countdown;
    logic        first;
    logic        handle;
    logic        dump;
    logic        restart;
    logic [8:0]  weight;
    logic        sign_early;
    logic        sign_prompt;
    logic        sign_late;
    logic        wrap;
    logic        skipped;
    logic        epoch;
    logic        apply;
    logic [1:0]  code_carry;
    logic        replica_clk;
    logic        fraction_clk;

    // A step of two half-chips from 2044 lands on 0 and passes over P = 0
    assign wrap    = (half_chip == 11'd2045);
    assign skipped = (half_chip == 11'd0) && (code_carry == 2'd2);
    assign epoch   = wrap || skipped;
    assign apply   = (countdown == 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first   <= 1'b0;
            handle  <= 1'b0;
            dump    <= 1'b0;
            restart <= 1'b0;
        end else if (!enable) begin
            first   <= 1'b0;
            handle  <= 1'b0;
            dump    <= 1'b0;
            restart <= 1'b0;
        end else if (step[1]) begin
            first   <= start_now;
            handle  <= running;
            dump    <= running && epoch;
            restart <= running && (first || epoch);
        end
    end

    ttm_clock_gate u_replica_gate (
        .clk         (clk),
        .enable      (enable && step[1] && running),
        .test_enable (clock_gate_test),
        .gated_clk   (replica_clk)
    );

    ttm_clock_gate u_fraction_gate (
        .clk         (clk),
        .enable      (enable && step[1] && running && epoch),
        .test_enable (clock_gate_test),
        .gated_clk   (fraction_clk)
    );

    // The weight is kept as w - 256, so that the step counts back from z[n+1]
    always_ff @(posedge replica_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight      <= '0;
            sign_early  <= 1'b0;
            sign_prompt <= 1'b0;
            sign_late   <= 1'b0;
        end else begin
            weight      <= 9'd0 - {1'b0, delta[31:24]};
            sign_early  <= chip_next;
            sign_prompt <= half_chip[0] ? chip_next : chip;
            sign_late   <= chip;
        end
    end

    always_ff @(posedge fraction_clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_fraction <= '0;
            dump_skipped  <= 1'b0;
        end else begin
            dump_fraction <= {delta[31:17], |delta[16:0]};
            dump_skipped  <= skipped;
        end
    end

    // Carrier NCO and loop values in use
    logic theta_clk;
    logic frequency_clk;

    ttm_clock_gate u_theta_gate (
        .clk         (clk),
        .enable      (start_now || (step[1] && running)),
        .test_enable (clock_gate_test),
        .gated_clk   (theta_clk)
    );

    ttm_clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (start_now || (step[1] && running && apply)),
        .test_enable (clock_gate_test),
        .gated_clk   (frequency_clk)
    );

    always_ff @(posedge theta_clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= '0;
        end else if (start_now) begin
            theta <= '0;
        end else begin
            theta <= theta + (apply ? fc_next : fc);
        end
    end

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            fc  <= '0;
            dcf <= '0;
        end else if (start_now) begin
            fc  <= carrier;
            dcf <= code_freq;
        end else begin
            fc  <= fc_next;
            dcf <= dcf_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            countdown <= '0;
        end else if (start_now) begin
            countdown <= '0;
        end else if (step[1] && running) begin
            if (epoch) begin
                countdown <= 4'd8;
            end else if (countdown != 4'd0) begin
                countdown <= countdown - 4'd1;
            end
        end
    end

    // Code NCO
    logic [33:0] code_sum;
    logic [10:0] half_chip_sum;
    logic [10:0] half_chip_next;
    logic        delta_clk;
    logic        half_chip_clk;

    assign code_sum       = {2'b01, delta} + {{2{dcf[31]}}, dcf};
    assign half_chip_sum  = half_chip + {9'd0, code_carry};
    assign half_chip_next = (half_chip_sum[10:1] == 10'h3ff) ? {10'd0, half_chip_sum[0]} : half_chip_sum;
    assign code_step      = step[3] && handle && (half_chip_next[10:1] != half_chip[10:1]);

    ttm_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (start_now || (step[2] && handle)),
        .test_enable (clock_gate_test),
        .gated_clk   (delta_clk)
    );

    ttm_clock_gate u_half_chip_gate (
        .clk         (clk),
        .enable      (start_now || (step[3] && handle)),
        .test_enable (clock_gate_test),
        .gated_clk   (half_chip_clk)
    );

    // A stale carry of 2 would make a start at chip 0 look like a skip
    always_ff @(posedge delta_clk or negedge rst_n) begin
        if (!rst_n) begin
            delta      <= '0;
            code_carry <= '0;
        end else if (start_now) begin
            delta      <= '0;
            code_carry <= '0;
        end else begin
            delta      <= code_sum[31:0];
            code_carry <= code_sum[33:32];
        end
    end

    always_ff @(posedge half_chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_chip <= '0;
        end else if (start_now) begin
            half_chip <= {start_chip, 1'b0};
        end else begin
            half_chip <= half_chip_next;
        end
    end

    // ------------------------------------------------------------------------
    // Wipe-off and interpolation on one multiplier
    // ------------------------------------------------------------------------

    logic [1:0]         quadrant;
    logic [5:0]         angle_index;
    logic               cosine_step;
    logic               use_complement;
    logic               negate_trig;
    logic [6:0]         table_index;
    logic [11:0]        table_value;
    logic signed [11:0] trig_value;

    assign quadrant       = theta[31:30];
    assign angle_index    = theta[29:24];
    assign cosine_step    = step[3] || step[5];
    assign use_complement = cosine_step ? !quadrant[0] : quadrant[0];
    assign negate_trig    = cosine_step ? (quadrant[1] ^ quadrant[0]) : quadrant[1];
    assign table_index    = use_complement ? (7'd64 - {1'b0, angle_index}) : {1'b0, angle_index};
    assign trig_value     = negate_trig ? -signed'(table_value) : signed'(table_value);

    sine_table u_sine_table (
        .index (table_index),
        .value (table_value)
    );

    // Operand registers; a product is ready three cycles after its operands
    logic signed [16:0] operand_a;
    logic signed [11:0] operand_b;
    logic               operand_accumulate;
    logic signed [28:0] product;
    logic signed [15:0] z_i;
    logic signed [15:0] z_q;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic               operand_clk;
    logic               interpolate;

    // Wipe-off sums arrive at steps 7 and 9, interpolation steps at 10 and 12
    logic signed [28:0] wipe_sum;
    logic signed [17:0] wipe_scaled;
    logic signed [15:0] wipe_value;
    logic signed [20:0] step_scaled;
    logic signed [15:0] interpolated;

    assign wipe_sum     = product + 29'sd1024;
    assign wipe_scaled  = 18'(wipe_sum >>> 11);
    assign wipe_value   = (wipe_scaled > 18'sd32767)  ? 16'sh7fff :
                          (wipe_scaled < -18'sd32768) ? 16'sh8000 : 16'(wipe_scaled);
    assign step_scaled  = 21'((product + 29'sd128) >>> 8);
    assign interpolated = 16'((step[10] ? 21'(z_i) : 21'(z_q)) + step_scaled);
    assign interpolate  = step[7] || step[9];

    ttm_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      ((|step[7:3]) || step[9]),
        .test_enable (clock_gate_test),
        .gated_clk   (operand_clk)
    );

    // The difference z[n+1] - z[n] is taken as z[n+1] arrives, so one
    // register per component holds z[n] and then z[n+1].
    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
        end else begin
            if (step[3]) begin
                operand_a <= 17'(signed'(sample_i));
            end else if (step[4] || step[5]) begin
                operand_a <= 17'(signed'(sample_q));
            end else if (step[6]) begin
                operand_a <= 17'sd0 - 17'(signed'(sample_i));
            end else if (step[7]) begin
                operand_a <= 17'(wipe_value) - 17'(z_i);
            end else begin
                operand_a <= 17'(wipe_value) - 17'(z_q);
            end
            operand_b <= interpolate ? 12'(signed'(weight)) : trig_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_accumulate <= 1'b0;
        end else begin
            operand_accumulate <= step[4] || step[6];
        end
    end

    tracking_multiplier #(
        .A_BITS  (17),
        .B_BITS  (12),
        .PARTIAL (1'b1)
    ) u_multiplier (
        .clk        (clk),
        .rst_n      (rst_n),
        .a          (operand_a),
        .b          (operand_b),
        .accumulate (operand_accumulate),
        .product    (product)
    );

    logic z_i_clk;
    logic z_q_clk;
    logic y_i_clk;
    logic y_q_clk;

    ttm_clock_gate u_z_i_gate (
        .clk         (clk),
        .enable      (step[7]),
        .test_enable (clock_gate_test),
        .gated_clk   (z_i_clk)
    );

    ttm_clock_gate u_z_q_gate (
        .clk         (clk),
        .enable      (step[9]),
        .test_enable (clock_gate_test),
        .gated_clk   (z_q_clk)
    );

    ttm_clock_gate u_y_i_gate (
        .clk         (clk),
        .enable      (step[10]),
        .test_enable (clock_gate_test),
        .gated_clk   (y_i_clk)
    );

    ttm_clock_gate u_y_q_gate (
        .clk         (clk),
        .enable      (step[12]),
        .test_enable (clock_gate_test),
        .gated_clk   (y_q_clk)
    );

    always_ff @(posedge z_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_i <= '0;
        end else begin
            z_i <= wipe_value;
        end
    end

    always_ff @(posedge z_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_q <= '0;
        end else begin
            z_q <= wipe_value;
        end
    end

    always_ff @(posedge y_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i <= '0;
        end else begin
            y_i <= interpolated;
        end
    end

    always_ff @(posedge y_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            y_q <= '0;
        end else begin
            y_q <= interpolated;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator and dump rings
    // ------------------------------------------------------------------------

    // The accumulator ring turns only in bursts of six cycles (adds at steps
    // 14 to 19, dump at steps 2 to 7), so every burst starts at E.I. A burst
    // cut short by the enable does no harm, because the first burst after a
    // start rewrites every word.
    logic [5:0][31:0] accumulator;
    logic [5:0][31:0] dumped;
    logic [5:0]       slot;
    logic             add_now;
    logic             dumping;
    logic             negate_term;
    logic [15:0]      term;
    logic [31:0]      base;
    logic [31:0]      addend;
    logic [31:0]      acc_next;
    logic             accumulator_clk;
    logic             dumped_clk;

    assign slot        = step[19:14];
    assign add_now     = handle && (|slot);
    assign dumping     = dump && (|step[7:2]);
    assign term        = (slot[1] || slot[3] || slot[5]) ? y_q : y_i;
    assign negate_term = (|slot[1:0]) ? sign_early :
                         (|slot[3:2]) ? sign_prompt : sign_late;
    assign base        = (add_now && restart) ? 32'd0 : accumulator[0];
    assign addend      = add_now ? ({{16{term[15]}}, term} ^ {32{negate_term}}) : 32'd0;
    assign acc_next    = base + addend + {31'd0, add_now && negate_term};

    ttm_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (add_now || dumping),
        .test_enable (clock_gate_test),
        .gated_clk   (accumulator_clk)
    );

    // The dump ring turns during the dump and while the sequencer reads it
    ttm_clock_gate u_dumped_gate (
        .clk         (clk),
        .enable      (dumping || dump_shift),
        .test_enable (clock_gate_test),
        .gated_clk   (dumped_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= {acc_next, accumulator[5:1]};
        end
    end

    always_ff @(posedge dumped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dumped <= '0;
        end else begin
            dumped <= {accumulator[0], dumped[5:1]};
        end
    end

    assign dump_word = dumped[0];
    assign dump_done = dump && step[8];

    // ------------------------------------------------------------------------
    // Loop state written by the sequencer
    // ------------------------------------------------------------------------

    logic update_ready;
    logic next_fc_clk;
    logic loop_clk;
    logic prompt_clk;
    logic config_clk;

    ttm_clock_gate u_next_fc_gate (
        .clk         (clk),
        .enable      (enable && loop_write_fc),
        .test_enable (clock_gate_test),
        .gated_clk   (next_fc_clk)
    );

    ttm_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (enable && loop_write),
        .test_enable (clock_gate_test),
        .gated_clk   (loop_clk)
    );

    ttm_clock_gate u_prompt_gate (
        .clk         (clk),
        .enable      (start_now || (enable && loop_write)),
        .test_enable (clock_gate_test),
        .gated_clk   (prompt_clk)
    );

    ttm_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (start_now),
        .test_enable (clock_gate_test),
        .gated_clk   (config_clk)
    );

    // The next carrier frequency is written as soon as it is known, well
    // before the update that applies it
    always_ff @(posedge next_fc_clk or negedge rst_n) begin
        if (!rst_n) begin
            fc_next <= '0;
        end else begin
            fc_next <= loop_fc;
        end
    end

    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            dcf_next   <= '0;
            q_last     <= '0;
            prompt_env <= '0;
        end else begin
            dcf_next   <= loop_dcf;
            q_last     <= loop_q;
            prompt_env <= loop_prompt_env;
        end
    end

    always_ff @(posedge prompt_clk or negedge rst_n) begin
        if (!rst_n) begin
            ci       <= '0;
            prompt_i <= '0;
            prompt_q <= '0;
        end else if (start_now) begin
            ci       <= code_freq;
            prompt_i <= '0;
            prompt_q <= '0;
        end else begin
            ci       <= loop_ci;
            prompt_i <= loop_prompt_i;
            prompt_q <= loop_prompt_q;
        end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            gains    <= '0;
            lock_thr <= '0;
        end else begin
            gains    <= gains_in;
            lock_thr <= lock_thr_in;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_lock    <= 1'b0;
            carrier_lock <= 1'b0;
            update_ready <= 1'b0;
        end else if (start_now) begin
            code_lock    <= 1'b0;
            carrier_lock <= 1'b0;
            update_ready <= 1'b0;
        end else if (!enable) begin
            code_lock    <= 1'b0;
            carrier_lock <= 1'b0;
        end else if (loop_write) begin
            carrier_lock <= loop_lock[1];
            code_lock    <= loop_lock[0];
            update_ready <= 1'b1;
        end else if (step[1] && running && apply) begin
            update_ready <= 1'b0;
        end
    end

    // The sequencer must deliver before the update is due
    assert property (@(posedge clk) disable iff (!rst_n)
        (step[1] && running && apply) |-> update_ready);

endmodule
