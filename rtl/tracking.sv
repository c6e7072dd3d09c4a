// ============================================================================
// tracking.sv : correlator channels and shared loop sequencer
// ============================================================================

module tracking #(
    parameter int CHANNELS = 3
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clock_gate_test,
    input  logic                       sample_valid,
    input  logic [15:0]                sample_i,
    input  logic [15:0]                sample_q,
    input  logic [39:0]                sample_count,
    input  logic [CHANNELS-1:0]        channel_enable,
    input  logic [CHANNELS-1:0][9:0]   ch_seed,
    input  logic [CHANNELS-1:0][9:0]   ch_start_chip,
    input  logic [CHANNELS-1:0][31:0]  ch_start_count,
    input  logic [CHANNELS-1:0][31:0]  ch_carrier,
    input  logic [CHANNELS-1:0][31:0]  ch_code_freq,
    input  logic [CHANNELS-1:0][27:0]  ch_gains,
    input  logic [CHANNELS-1:0][31:0]  ch_lock_thr,
    output logic                       epoch_valid,
    output logic [1:0]                 epoch_channel,
    output logic [39:0]                epoch_count,
    output logic [15:0]                epoch_fraction,
    output logic [1:0]                 epoch_lock,
    output logic [CHANNELS-1:0]        ch_running,
    output logic [CHANNELS-1:0]        ch_code_lock,
    output logic [CHANNELS-1:0]        ch_carrier_lock,
    output logic [CHANNELS-1:0][15:0]  ch_q,
    output logic [CHANNELS-1:0][31:0]  ch_carrier_now,
    output logic [CHANNELS-1:0][31:0]  ch_prompt
);

    // ------------------------------------------------------------------------
    // Sample registers and schedule
    // ------------------------------------------------------------------------

    logic [15:0] held_i;
    logic [15:0] held_q;
    logic [39:0] count_now;
    logic [39:0] count_handled;
    logic [19:1] step;
    logic        parity;
    logic        sample_clk;

    ttm_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (clock_gate_test),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i        <= '0;
            held_q        <= '0;
            count_now     <= '0;
            count_handled <= '0;
        end else begin
            held_i        <= sample_i;
            held_q        <= sample_q;
            count_now     <= sample_count;
            count_handled <= count_now;
        end
    end

    // One step per cycle after each sample; samples come at least 20 cycles apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[18:1], sample_valid};
        end
    end

    // The sequencer starts to read a dump on even cycles only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else begin
            parity <= !parity;
        end
    end

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0]        active;
    logic [CHANNELS-1:0]        channel_clk;
    logic [CHANNELS-1:0]        dump_done;
    logic [CHANNELS-1:0][31:0]  dump_word;
    logic [CHANNELS-1:0][15:0]  dump_fraction;
    logic [CHANNELS-1:0]        dump_skipped;
    logic [CHANNELS-1:0][31:0]  loop_ci_now;
    logic [CHANNELS-1:0][15:0]  prompt_i;
    logic [CHANNELS-1:0][15:0]  prompt_q;
    logic [CHANNELS-1:0][27:0]  gains;
    logic [CHANNELS-1:0][31:0]  lock_thr;
    logic [CHANNELS-1:0]        dump_shift;
    logic [CHANNELS-1:0]        loop_write_fc;
    logic [CHANNELS-1:0]        loop_write;
    logic [31:0]                loop_fc;
    logic [31:0]                loop_dcf;
    logic [31:0]                loop_ci;
    logic [15:0]                loop_prompt_i;
    logic [15:0]                loop_prompt_q;
    logic [15:0]                loop_q;
    logic [31:0]                loop_prompt_env;
    logic [1:0]                 loop_lock;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

        // The gate stays open for one edge after the enable falls, so the
        // channel can clear its running and lock flags.
        ttm_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (channel_enable[c] || active[c]),
            .test_enable (clock_gate_test),
            .gated_clk   (channel_clk[c])
        );

        tracking_channel u_channel (
            .clk             (channel_clk[c]),
            .rst_n           (rst_n),
            .clock_gate_test (clock_gate_test),
            .step            (step),
            .sample_i        (held_i),
            .sample_q        (held_q),
            .sample_count    (count_now[31:0]),
            .enable          (channel_enable[c]),
            .seed            (ch_seed[c]),
            .start_chip      (ch_start_chip[c]),
            .start_count     (ch_start_count[c]),
            .carrier         (ch_carrier[c]),
            .code_freq       (ch_code_freq[c]),
            .gains_in        (ch_gains[c]),
            .lock_thr_in     (ch_lock_thr[c]),
            .dump_shift      (dump_shift[c]),
            .loop_write_fc   (loop_write_fc[c]),
            .loop_write      (loop_write[c]),
            .loop_fc         (loop_fc),
            .loop_dcf        (loop_dcf),
            .loop_ci         (loop_ci),
            .loop_prompt_i   (loop_prompt_i),
            .loop_prompt_q   (loop_prompt_q),
            .loop_q          (loop_q),
            .loop_prompt_env (loop_prompt_env),
            .loop_lock       (loop_lock),
            .active          (active[c]),
            .running         (ch_running[c]),
            .dump_done       (dump_done[c]),
            .dump_word       (dump_word[c]),
            .dump_fraction   (dump_fraction[c]),
            .dump_skipped    (dump_skipped[c]),
            .fc              (ch_carrier_now[c]),
            .ci              (loop_ci_now[c]),
            .prompt_i        (prompt_i[c]),
            .prompt_q        (prompt_q[c]),
            .gains           (gains[c]),
            .lock_thr        (lock_thr[c]),
            .code_lock       (ch_code_lock[c]),
            .carrier_lock    (ch_carrier_lock[c]),
            .q_last          (ch_q[c]),
            .prompt_env      (ch_prompt[c])
        );

    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    tracking_sequencer #(
        .CHANNELS (CHANNELS)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .parity          (parity),
        .handled_count   (count_handled),
        .dump_done       (dump_done),
        .running         (ch_running),
        .dump_word       (dump_word),
        .dump_fraction   (dump_fraction),
        .dump_skipped    (dump_skipped),
        .fc              (ch_carrier_now),
        .ci              (loop_ci_now),
        .prompt_i        (prompt_i),
        .prompt_q        (prompt_q),
        .gains           (gains),
        .lock_thr        (lock_thr),
        .dump_shift      (dump_shift),
        .loop_write_fc   (loop_write_fc),
        .loop_write      (loop_write),
        .loop_fc         (loop_fc),
        .loop_dcf        (loop_dcf),
        .loop_ci         (loop_ci),
        .loop_prompt_i   (loop_prompt_i),
        .loop_prompt_q   (loop_prompt_q),
        .loop_q          (loop_q),
        .loop_prompt_env (loop_prompt_env),
        .loop_lock       (loop_lock),
        .epoch_valid     (epoch_valid),
        .epoch_channel   (epoch_channel),
        .epoch_count     (epoch_count),
        .epoch_fraction  (epoch_fraction),
        .epoch_lock      (epoch_lock)
    );

    // Samples closer than 20 cycles would overlap two schedules
    assert property (@(posedge clk) disable iff (!rst_n)
        sample_valid |-> !(|step[19:1]));

endmodule
