// ============================================================================
// access_monitor.sv : SRAM access counts per acquisition frame
// ============================================================================

module access_port_counter #(
    parameter bit HAS_CONSUMER = 1'b0
) (
    input  logic       clk,
    input  logic       bist_en,
    input  logic       req,
    input  logic       we,
    input  logic [8:0] addr,
    input  logic       bist_req,
    input  logic       bist_we,
    input  logic       consume,
    output int         reads,
    output int         writes,
    output int         bist_reads,
    output int         bist_writes,
    output int         repeats,
    output int         unused
);

    logic       read_now;
    logic [1:0] read_age;
    logic       have_previous;
    logic [8:0] previous_addr;

    assign read_now = !bist_en && req && !we;

    initial begin
        reads         = 0;
        writes        = 0;
        bist_reads    = 0;
        bist_writes   = 0;
        repeats       = 0;
        unused        = 0;
        read_age      = '0;
        have_previous = 1'b0;
        previous_addr = '0;
    end

    // Functional and BIST accesses
    always @(posedge clk) begin
        if (!bist_en && req) begin
            if (we) begin
                writes <= writes + 1;
            end else begin
                reads <= reads + 1;
                if (have_previous && (addr == previous_addr)) begin
                    repeats <= repeats + 1;
                end
                have_previous <= 1'b1;
                previous_addr <= addr;
            end
        end
        if (bist_en && bist_req) begin
            if (bist_we) begin
                bist_writes <= bist_writes + 1;
            end else begin
                bist_reads <= bist_reads + 1;
            end
        end
    end

    // Read data sits in the wrapper register in the cycle after the second
    // edge, so a read is checked against its consumer at that edge
    always @(posedge clk) begin
        read_age <= {read_age[0], read_now};
        if (HAS_CONSUMER && read_age[1] && !consume) begin
            unused <= unused + 1;
        end
    end

endmodule

module access_monitor (
    input logic             core_clk,
    input logic             frame_start,

    input logic [7:0]       sp_clk,
    input logic [7:0]       sp_req,
    input logic [7:0]       sp_we,
    input logic [7:0][8:0]  sp_addr,
    input logic [7:0]       sp_bist_en,
    input logic [7:0]       sp_bist_access,
    input logic [7:0]       sp_bist_write,

    input logic [3:0]       tp_clk,
    input logic [3:0]       tp_rd_req,
    input logic [3:0][7:0]  tp_rd_addr,
    input logic [3:0]       tp_wr_req,
    input logic [3:0][7:0]  tp_wr_addr,
    input logic [3:0]       tp_bist_en,
    input logic [3:0]       tp_bist_access,
    input logic [3:0]       tp_bist_write,
    input logic [3:0]       tp_bist_port,

    input logic             active_buffer,
    input logic             source_frame,
    input logic             mode_product,
    input logic [6:0]       valid_pipe,
    input logic [6:0]       lane1_pipe,
    input logic [2:0]       frame_tag,
    input logic [2:0]       code_tag,

    input logic [1:0]       pass,
    input logic [2:0]       bin,
    input logic [3:0]       stage
);

    localparam int PORTS = 16;

    // Tap of the sequencer valid pipes at the lane input register, which
    // also samples the tag at index 2 of the router's read select tags
    localparam int CONSUME_TAP = 2;

    function automatic string port_macro(input int index);
        case (index)
            0:       return "frame0_bank0";
            1:       return "frame0_bank1";
            2:       return "frame1_bank0";
            3:       return "frame1_bank1";
            4:       return "code_bank0";
            5:       return "code_bank1";
            6:       return "twiddle_bank0";
            7:       return "twiddle_bank1";
            default: return $sformatf("work_bank%0d", (index - 8) % 4);
        endcase
    endfunction

    function automatic string port_name(input int index);
        return (index >= 12) ? "B" : "A";
    endfunction

    function automatic string pass_name(input logic [1:0] value);
        case (value)
            2'd0:    return "frame";
            2'd1:    return "code";
            default: return "bins";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Consumers of the single-port read data
    // ------------------------------------------------------------------------

    logic       lane0_valid;
    logic       lane1_valid;
    logic [7:0] consume;

    assign lane0_valid = valid_pipe[CONSUME_TAP];
    assign lane1_valid = lane1_pipe[CONSUME_TAP];

    // Lane 0 takes the tagged frame or code bank and lane 1 the other one
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            consume[bank] = (active_buffer == bank[1])
                            && ((source_frame && lane0_valid)
                                || (mode_product && ((frame_tag[CONSUME_TAP] == bank[0]) ? lane0_valid
                                                                                         : lane1_valid)));
        end
        for (int bank = 0; bank < 2; bank++) begin
            consume[4 + bank] = mode_product && ((code_tag[CONSUME_TAP] == bank[0]) ? lane0_valid
                                                                                   : lane1_valid);
        end
        consume[6] = !mode_product && lane0_valid;
        consume[7] = !mode_product && lane1_valid;
    end

    // ------------------------------------------------------------------------
    // Port counters
    // ------------------------------------------------------------------------

    int reads       [PORTS];
    int writes      [PORTS];
    int bist_reads  [PORTS];
    int bist_writes [PORTS];
    int repeats     [PORTS];
    int unused      [PORTS];

    for (genvar index = 0; index < 8; index++) begin : g_single
        access_port_counter #(
            .HAS_CONSUMER (1'b1)
        ) u_counter (
            .clk         (sp_clk[index]),
            .bist_en     (sp_bist_en[index]),
            .req         (sp_req[index]),
            .we          (sp_we[index]),
            .addr        (sp_addr[index]),
            .bist_req    (sp_bist_access[index]),
            .bist_we     (sp_bist_write[index]),
            .consume     (consume[index]),
            .reads       (reads[index]),
            .writes      (writes[index]),
            .bist_reads  (bist_reads[index]),
            .bist_writes (bist_writes[index]),
            .repeats     (repeats[index]),
            .unused      (unused[index])
        );
    end

    for (genvar index = 0; index < 4; index++) begin : g_work
        access_port_counter u_read_port (
            .clk         (tp_clk[index]),
            .bist_en     (tp_bist_en[index]),
            .req         (tp_rd_req[index]),
            .we          (1'b0),
            .addr        ({1'b0, tp_rd_addr[index]}),
            .bist_req    (tp_bist_access[index] && !tp_bist_port[index]),
            .bist_we     (tp_bist_write[index]),
            .consume     (1'b1),
            .reads       (reads[8 + index]),
            .writes      (writes[8 + index]),
            .bist_reads  (bist_reads[8 + index]),
            .bist_writes (bist_writes[8 + index]),
            .repeats     (repeats[8 + index]),
            .unused      (unused[8 + index])
        );

        access_port_counter u_write_port (
            .clk         (tp_clk[index]),
            .bist_en     (tp_bist_en[index]),
            .req         (tp_wr_req[index]),
            .we          (1'b1),
            .addr        ({1'b0, tp_wr_addr[index]}),
            .bist_req    (tp_bist_access[index] && tp_bist_port[index]),
            .bist_we     (tp_bist_write[index]),
            .consume     (1'b1),
            .reads       (reads[12 + index]),
            .writes      (writes[12 + index]),
            .bist_reads  (bist_reads[12 + index]),
            .bist_writes (bist_writes[12 + index]),
            .repeats     (repeats[12 + index]),
            .unused      (unused[12 + index])
        );
    end

    // ------------------------------------------------------------------------
    // Frame intervals
    // ------------------------------------------------------------------------

    int      frame_count;
    longint  cycle_total;
    longint  cycle_mark;
    longint  cycle_sum;
    int      reads_mark       [PORTS];
    int      writes_mark      [PORTS];
    int      bist_reads_mark  [PORTS];
    int      bist_writes_mark [PORTS];
    int      repeats_mark     [PORTS];
    int      unused_mark      [PORTS];
    longint  reads_sum        [PORTS];
    longint  writes_sum       [PORTS];
    longint  bist_reads_sum   [PORTS];
    longint  bist_writes_sum  [PORTS];
    longint  repeats_sum      [PORTS];
    longint  unused_sum       [PORTS];

    initial begin
        frame_count = 0;
        cycle_total = 0;
        cycle_mark  = 0;
        cycle_sum   = 0;
        for (int index = 0; index < PORTS; index++) begin
            reads_mark[index]       = 0;
            writes_mark[index]      = 0;
            bist_reads_mark[index]  = 0;
            bist_writes_mark[index] = 0;
            repeats_mark[index]     = 0;
            unused_mark[index]      = 0;
            reads_sum[index]        = 0;
            writes_sum[index]       = 0;
            bist_reads_sum[index]   = 0;
            bist_writes_sum[index]  = 0;
            repeats_sum[index]      = 0;
            unused_sum[index]       = 0;
        end
    end

    function automatic string frame_label(input int number, input bit tail);
        if (tail) return "tail";
        if (number == 0) return "pre";
        return $sformatf("%0d", number);
    endfunction

    function automatic void report_interval(input bit tail);
        for (int index = 0; index < PORTS; index++) begin
            $display("ACCESS frame=%s macro=%s port=%s cycles=%0d reads=%0d writes=%0d bist_reads=%0d bist_writes=%0d repeats=%0d unused=%s",
                     frame_label(frame_count, tail), port_macro(index), port_name(index),
                     cycle_total - cycle_mark,
                     reads[index] - reads_mark[index],
                     writes[index] - writes_mark[index],
                     bist_reads[index] - bist_reads_mark[index],
                     bist_writes[index] - bist_writes_mark[index],
                     repeats[index] - repeats_mark[index],
                     (index < 8) ? $sformatf("%0d", unused[index] - unused_mark[index]) : "-");
        end
    endfunction

    // The edge that samples frame_start opens the new interval
    always @(posedge core_clk) begin
        if (frame_start) begin
            report_interval(1'b0);
            if (frame_count > 0) begin
                cycle_sum <= cycle_sum + (cycle_total - cycle_mark);
                for (int index = 0; index < PORTS; index++) begin
                    reads_sum[index]       <= reads_sum[index] + longint'(reads[index] - reads_mark[index]);
                    writes_sum[index]      <= writes_sum[index] + longint'(writes[index] - writes_mark[index]);
                    bist_reads_sum[index]  <= bist_reads_sum[index]
                                              + longint'(bist_reads[index] - bist_reads_mark[index]);
                    bist_writes_sum[index] <= bist_writes_sum[index]
                                              + longint'(bist_writes[index] - bist_writes_mark[index]);
                    repeats_sum[index]     <= repeats_sum[index] + longint'(repeats[index] - repeats_mark[index]);
                    unused_sum[index]      <= unused_sum[index] + longint'(unused[index] - unused_mark[index]);
                end
            end
            frame_count <= frame_count + 1;
            cycle_mark  <= cycle_total;
            for (int index = 0; index < PORTS; index++) begin
                reads_mark[index]       <= reads[index];
                writes_mark[index]      <= writes[index];
                bist_reads_mark[index]  <= bist_reads[index];
                bist_writes_mark[index] <= bist_writes[index];
                repeats_mark[index]     <= repeats[index];
                unused_mark[index]      <= unused[index];
            end
        end
        cycle_total <= cycle_total + 1;
    end

    // ------------------------------------------------------------------------
    // Same-word read and write of a work bank in one cycle
    // ------------------------------------------------------------------------

    // The macro's read data is undefined when port B writes the word that
    // port A reads at the same edge
    int collisions [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_collision
        initial collisions[bank] = 0;

        always @(posedge tp_clk[bank]) begin
            if (!tp_bist_en[bank] && tp_rd_req[bank] && tp_wr_req[bank]
                && tp_rd_addr[bank] == tp_wr_addr[bank]) begin
                collisions[bank] <= collisions[bank] + 1;
            end
        end
    end

    final begin
        for (int bank = 0; bank < 4; bank++) begin
            $display("COLLISION macro=work_bank%0d same_word_read_write=%0d", bank, collisions[bank]);
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle reads per transform stage
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 2; bank++) begin : g_twiddle_stage
        logic [255:0] seen;
        logic         open;
        int           key_frame;
        logic [1:0]   key_pass;
        logic [2:0]   key_bin;
        logic [3:0]   key_stage;
        int           stage_reads;
        int           stage_repeats;
        int           stage_shared;
        logic         have_previous;
        logic [7:0]   previous_addr;
        logic         read_now;
        logic         other_read;

        assign read_now   = !sp_bist_en[6 + bank] && sp_req[6 + bank] && !sp_we[6 + bank];
        assign other_read = !sp_bist_en[7 - bank] && sp_req[7 - bank] && !sp_we[7 - bank];

        function automatic void report_stage();
            $display("TWIDDLE frame=%0d bank=%0d pass=%s bin=%0d stage=%0d reads=%0d repeats=%0d distinct=%0d shared=%0d",
                     key_frame, bank, pass_name(key_pass), key_bin, key_stage,
                     stage_reads, stage_repeats, $countones(seen), stage_shared);
        endfunction

        initial begin
            seen          = '0;
            open          = 1'b0;
            key_frame     = 0;
            key_pass      = '0;
            key_bin       = '0;
            key_stage     = '0;
            stage_reads   = 0;
            stage_repeats = 0;
            stage_shared  = 0;
            have_previous = 1'b0;
            previous_addr = '0;
        end

        // A line is written when the first read of the next stage arrives
        always @(posedge sp_clk[6 + bank]) begin
            if (read_now) begin
                if (open && ((key_frame != frame_count) || (key_pass != pass) || (key_bin != bin)
                             || (key_stage != stage))) begin
                    report_stage();
                end
                if (!open || (key_frame != frame_count) || (key_pass != pass) || (key_bin != bin)
                    || (key_stage != stage)) begin
                    open          <= 1'b1;
                    key_frame     <= frame_count;
                    key_pass      <= pass;
                    key_bin       <= bin;
                    key_stage     <= stage;
                    seen          <= 256'd1 << sp_addr[6 + bank][7:0];
                    stage_reads   <= 1;
                    stage_repeats <= (have_previous && (sp_addr[6 + bank][7:0] == previous_addr)) ? 1 : 0;
                    stage_shared  <= (other_read && (sp_addr[7 - bank][7:0] == sp_addr[6 + bank][7:0])) ? 1 : 0;
                end else begin
                    seen          <= seen | (256'd1 << sp_addr[6 + bank][7:0]);
                    stage_reads   <= stage_reads + 1;
                    if (have_previous && (sp_addr[6 + bank][7:0] == previous_addr)) begin
                        stage_repeats <= stage_repeats + 1;
                    end
                    if (other_read && (sp_addr[7 - bank][7:0] == sp_addr[6 + bank][7:0])) begin
                        stage_shared <= stage_shared + 1;
                    end
                end
                have_previous <= 1'b1;
                previous_addr <= sp_addr[6 + bank][7:0];
            end
        end

        final begin
            if (open) report_stage();
        end
    end

    // ------------------------------------------------------------------------
    // Tail and mean per complete frame
    // ------------------------------------------------------------------------

    final begin
        report_interval(1'b1);
        if (frame_count > 1) begin
            for (int index = 0; index < PORTS; index++) begin
                $display("ACCESS_MEAN frames=%0d macro=%s port=%s cycles=%0.1f reads=%0.1f writes=%0.1f bist_reads=%0.1f bist_writes=%0.1f repeats=%0.1f unused=%s",
                         frame_count - 1, port_macro(index), port_name(index),
                         real'(cycle_sum) / (frame_count - 1),
                         real'(reads_sum[index]) / (frame_count - 1),
                         real'(writes_sum[index]) / (frame_count - 1),
                         real'(bist_reads_sum[index]) / (frame_count - 1),
                         real'(bist_writes_sum[index]) / (frame_count - 1),
                         real'(repeats_sum[index]) / (frame_count - 1),
                         (index < 8) ? $sformatf("%0.1f", real'(unused_sum[index]) / (frame_count - 1)) : "-");
            end
        end else begin
            $display("ACCESS_MEAN frames=0");
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Bind into the core
// ----------------------------------------------------------------------------

bind ttm_core access_monitor u_access_monitor (
    .core_clk       (core_clk),
    .frame_start    (u_acquisition.start_frame),

    .sp_clk         ({twiddle_bank1.clk, twiddle_bank0.clk, code_bank1.clk, code_bank0.clk,
                      frame1_bank1.clk, frame1_bank0.clk, frame0_bank1.clk, frame0_bank0.clk}),
    .sp_req         ({twiddle_bank1.req, twiddle_bank0.req, code_bank1.req, code_bank0.req,
                      frame1_bank1.req, frame1_bank0.req, frame0_bank1.req, frame0_bank0.req}),
    .sp_we          ({twiddle_bank1.we, twiddle_bank0.we, code_bank1.we, code_bank0.we,
                      frame1_bank1.we, frame1_bank0.we, frame0_bank1.we, frame0_bank0.we}),
    .sp_addr        ({1'b0, twiddle_bank1.addr, 1'b0, twiddle_bank0.addr, code_bank1.addr, code_bank0.addr,
                      frame1_bank1.addr, frame1_bank0.addr, frame0_bank1.addr, frame0_bank0.addr}),
    .sp_bist_en     ({twiddle_bank1.bist_en, twiddle_bank0.bist_en, code_bank1.bist_en, code_bank0.bist_en,
                      frame1_bank1.bist_en, frame1_bank0.bist_en, frame0_bank1.bist_en, frame0_bank0.bist_en}),
    .sp_bist_access ({twiddle_bank1.bist_access, twiddle_bank0.bist_access,
                      code_bank1.bist_access, code_bank0.bist_access,
                      frame1_bank1.bist_access, frame1_bank0.bist_access,
                      frame0_bank1.bist_access, frame0_bank0.bist_access}),
    .sp_bist_write  ({twiddle_bank1.bist_write, twiddle_bank0.bist_write,
                      code_bank1.bist_write, code_bank0.bist_write,
                      frame1_bank1.bist_write, frame1_bank0.bist_write,
                      frame0_bank1.bist_write, frame0_bank0.bist_write}),

    .tp_clk         ({work_bank3.clk, work_bank2.clk, work_bank1.clk, work_bank0.clk}),
    .tp_rd_req      ({work_bank3.rd_req, work_bank2.rd_req, work_bank1.rd_req, work_bank0.rd_req}),
    .tp_rd_addr     ({work_bank3.rd_addr, work_bank2.rd_addr, work_bank1.rd_addr, work_bank0.rd_addr}),
    .tp_wr_req      ({work_bank3.wr_req, work_bank2.wr_req, work_bank1.wr_req, work_bank0.wr_req}),
    .tp_wr_addr     ({work_bank3.wr_addr, work_bank2.wr_addr, work_bank1.wr_addr, work_bank0.wr_addr}),
    .tp_bist_en     ({work_bank3.bist_en, work_bank2.bist_en, work_bank1.bist_en, work_bank0.bist_en}),
    .tp_bist_access ({work_bank3.bist_access, work_bank2.bist_access,
                      work_bank1.bist_access, work_bank0.bist_access}),
    .tp_bist_write  ({work_bank3.bist_write, work_bank2.bist_write,
                      work_bank1.bist_write, work_bank0.bist_write}),
    .tp_bist_port   ({work_bank3.bist_port, work_bank2.bist_port, work_bank1.bist_port, work_bank0.bist_port}),

    .active_buffer  (u_acquisition.active_buffer),
    .source_frame   (u_acquisition.source_frame),
    .mode_product   (u_acquisition.mode_product),
    .valid_pipe     (u_acquisition.u_sequencer.valid_pipe),
    .lane1_pipe     (u_acquisition.u_sequencer.lane1_pipe),
    .frame_tag      (u_acquisition.u_bank_router.tag_frame_bank),
    .code_tag       (u_acquisition.u_bank_router.tag_code_bank),

    .pass           (u_acquisition.u_sequencer.pass),
    .bin            (u_acquisition.u_sequencer.bin),
    .stage          (u_acquisition.u_sequencer.stage)
);
