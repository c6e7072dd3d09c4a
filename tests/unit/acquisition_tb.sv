// ============================================================================
// acquisition_tb.sv : acquisition unit test against reference vectors
// ============================================================================

`timescale 1ns / 1ps

module acquisition_tb;

    localparam int FRAMES_MAX    = 16;
    localparam int FRAME_LIMIT   = 24576;
    localparam int INIT_TIMEOUT  = 10000;

    logic clk;
    logic rst_n;

    initial begin
        clk = 1'b0;
        forever #4.1665 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------

    logic             enable;
    logic [9:0]       code_seed;
    logic [9:0]       code_start;
    logic             code_load;
    logic             code_autostep;
    logic             frame_wr_en;
    logic             frame_wr_buffer;
    logic [9:0]       frame_wr_addr;
    logic [31:0]      frame_wr_data;
    logic             frame_done;
    logic             frame_done_buffer;
    logic [39:0]      frame_done_tag;
    logic             quiesce_req;
    logic             reinit;
    logic             accepting;
    logic             ready;
    logic             busy;
    logic             quiesce_ack;
    logic             result_valid;
    logic [39:0]      result_tag;
    logic [4:0][16:0] result_peak;
    logic [4:0][8:0]  result_lag;
    logic [4:0][25:0] result_sum;
    logic [3:0]       frame_req;
    logic [3:0]       frame_we;
    logic [3:0][8:0]  frame_addr;
    logic [3:0][31:0] frame_wdata;
    logic [3:0][31:0] frame_rdata;
    logic [1:0]       code_req;
    logic [1:0]       code_we;
    logic [1:0][8:0]  code_addr;
    logic [1:0][31:0] code_wdata;
    logic [1:0][31:0] code_rdata;
    logic [3:0]       work_rd_req;
    logic [3:0][7:0]  work_rd_addr;
    logic [3:0][31:0] work_rdata;
    logic [3:0]       work_wr_req;
    logic [3:0][7:0]  work_wr_addr;
    logic [3:0][31:0] work_wdata;
    logic [1:0]       twiddle_req;
    logic [1:0]       twiddle_we;
    logic [1:0][7:0]  twiddle_addr;
    logic [1:0][31:0] twiddle_wdata;
    logic [1:0][31:0] twiddle_rdata;

    acquisition u_acquisition (
        .clk               (clk),
        .rst_n             (rst_n),
        .clock_gate_test   (1'b0),
        .enable            (enable),
        .code_seed         (code_seed),
        .code_start        (code_start),
        .code_load         (code_load),
        .code_autostep     (code_autostep),
        .frame_wr_en       (frame_wr_en),
        .frame_wr_buffer   (frame_wr_buffer),
        .frame_wr_addr     (frame_wr_addr),
        .frame_wr_data     (frame_wr_data),
        .frame_done        (frame_done),
        .frame_done_buffer (frame_done_buffer),
        .frame_done_tag    (frame_done_tag),
        .quiesce_req       (quiesce_req),
        .reinit            (reinit),
        .accepting         (accepting),
        .ready             (ready),
        .busy              (busy),
        .quiesce_ack       (quiesce_ack),
        .result_valid      (result_valid),
        .result_tag        (result_tag),
        .result_peak       (result_peak),
        .result_lag        (result_lag),
        .result_sum        (result_sum),
        .frame_req         (frame_req),
        .frame_we          (frame_we),
        .frame_addr        (frame_addr),
        .frame_wdata       (frame_wdata),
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
        .twiddle_rdata     (twiddle_rdata)
    );

    // ------------------------------------------------------------------
    // Bank models: read data valid two cycles after the request, unknown
    // otherwise, so a late or early capture shows up as a mismatch
    // ------------------------------------------------------------------

    logic [31:0] frame_memory   [4][512];
    logic [31:0] code_memory    [2][512];
    logic [31:0] work_memory    [4][256];
    logic [31:0] twiddle_memory [2][256];

    logic [3:0][31:0] frame_read_stage;
    logic [3:0]       frame_read_pending;
    logic [1:0][31:0] code_read_stage;
    logic [1:0]       code_read_pending;
    logic [3:0][31:0] work_read_stage;
    logic [3:0]       work_read_pending;
    logic [1:0][31:0] twiddle_read_stage;
    logic [1:0]       twiddle_read_pending;
    logic             scramble;

    always @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            frame_read_pending[bank] <= frame_req[bank] && !frame_we[bank];
            if (frame_req[bank] && frame_we[bank]) begin
                frame_memory[bank][frame_addr[bank]] <= frame_wdata[bank];
            end else if (frame_req[bank]) begin
                frame_read_stage[bank] <= frame_memory[bank][frame_addr[bank]];
            end
            frame_rdata[bank] <= frame_read_pending[bank] ? frame_read_stage[bank] : 'x;
        end
        for (int bank = 0; bank < 2; bank++) begin
            code_read_pending[bank] <= code_req[bank] && !code_we[bank];
            if (code_req[bank] && code_we[bank]) begin
                code_memory[bank][code_addr[bank]] <= code_wdata[bank];
            end else if (code_req[bank]) begin
                code_read_stage[bank] <= code_memory[bank][code_addr[bank]];
            end
            code_rdata[bank] <= code_read_pending[bank] ? code_read_stage[bank] : 'x;
            twiddle_read_pending[bank] <= twiddle_req[bank] && !twiddle_we[bank];
            if (twiddle_req[bank] && twiddle_we[bank]) begin
                twiddle_memory[bank][twiddle_addr[bank]] <= twiddle_wdata[bank];
            end else if (twiddle_req[bank]) begin
                twiddle_read_stage[bank] <= twiddle_memory[bank][twiddle_addr[bank]];
            end
            twiddle_rdata[bank] <= twiddle_read_pending[bank] ? twiddle_read_stage[bank] : 'x;
        end
        for (int bank = 0; bank < 4; bank++) begin
            work_read_pending[bank] <= work_rd_req[bank];
            if (work_rd_req[bank]) begin
                if (work_wr_req[bank] && (work_wr_addr[bank] == work_rd_addr[bank])) begin
                    work_read_stage[bank] <= 'x;
                    $error("workspace bank %0d read and written at row %0d in one cycle", bank, work_rd_addr[bank]);
                end else begin
                    work_read_stage[bank] <= work_memory[bank][work_rd_addr[bank]];
                end
            end
            if (work_wr_req[bank]) begin
                work_memory[bank][work_wr_addr[bank]] <= work_wdata[bank];
            end
            work_rdata[bank] <= work_read_pending[bank] ? work_read_stage[bank] : 'x;
        end

        // MBIST stand-in: March patterns leave every bank scrambled
        if (scramble) begin
            for (int row = 0; row < 512; row++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    frame_memory[bank][row] <= $urandom;
                end
                for (int bank = 0; bank < 2; bank++) begin
                    code_memory[bank][row] <= $urandom;
                end
            end
            for (int row = 0; row < 256; row++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    work_memory[bank][row] <= $urandom;
                end
                for (int bank = 0; bank < 2; bank++) begin
                    twiddle_memory[bank][row] <= $urandom;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------

    int   cycle;
    int   errors;
    logic any_request;
    logic owned_write;

    assign any_request = |{frame_req, code_req, work_rd_req, work_wr_req, twiddle_req};

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && quiesce_ack && any_request) begin
            $error("bank request while quiesce_ack is high");
            errors++;
        end
        if (rst_n && $isunknown({frame_req, code_req, work_rd_req, work_wr_req, twiddle_req, result_valid,
                                 busy, ready, accepting, quiesce_ack})) begin
            $error("unknown control output");
            errors++;
        end
        if (rst_n && busy && frame_wr_en && (frame_wr_buffer == u_acquisition.active_buffer)) begin
            $error("testbench wrote the buffer in work");
            errors++;
        end
    end

    // Published results hold between result_valid pulses
    logic [39:0]      held_tag;
    logic [4:0][16:0] held_peak;
    logic [4:0][8:0]  held_lag;
    logic [4:0][25:0] held_sum;

    always @(posedge clk) begin
        if (rst_n && !result_valid) begin
            if ({held_tag, held_peak, held_lag, held_sum} !== {result_tag, result_peak, result_lag, result_sum}) begin
                $error("published results changed without result_valid");
                errors++;
            end
        end
        held_tag  <= result_tag;
        held_peak <= result_peak;
        held_lag  <= result_lag;
        held_sum  <= result_sum;
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    logic [31:0] frame_words [FRAMES_MAX * 1024];
    logic [31:0] twiddle_table [256];
    logic [31:0] spectra [2048];

    int          scenario_count;
    int          scenario_load      [FRAMES_MAX];
    int          scenario_seed      [FRAMES_MAX];
    int          scenario_start     [FRAMES_MAX];
    int          scenario_autostep  [FRAMES_MAX];
    int          scenario_abort     [FRAMES_MAX];
    logic [39:0] scenario_tag       [FRAMES_MAX];
    int          expected_peak      [FRAMES_MAX][5];
    int          expected_lag       [FRAMES_MAX][5];
    int          expected_sum       [FRAMES_MAX][5];

    string cases;

    task automatic read_cases();
        int    file;
        int    index;
        int    fields;
        string line;
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/acquisition";
        end
        $readmemh({cases, "/frames.hex"}, frame_words);
        $readmemh({cases, "/twiddles.hex"}, twiddle_table);
        $readmemh({cases, "/spectra.hex"}, spectra);
        file = $fopen({cases, "/scenario.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/scenario.txt", cases);
        end
        scenario_count = 0;
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() < 10) begin
                continue;
            end
            index = scenario_count;
            fields = $sscanf(line, "%d %d %d %d %d %d %h %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                             index, scenario_load[index], scenario_seed[index], scenario_start[index],
                             scenario_autostep[index], scenario_abort[index], scenario_tag[index],
                             expected_peak[index][0], expected_peak[index][1], expected_peak[index][2],
                             expected_peak[index][3], expected_peak[index][4],
                             expected_lag[index][0], expected_lag[index][1], expected_lag[index][2],
                             expected_lag[index][3], expected_lag[index][4],
                             expected_sum[index][0], expected_sum[index][1], expected_sum[index][2],
                             expected_sum[index][3], expected_sum[index][4]);
            if (fields != 22) begin
                $fatal(1, "scenario line %0d has %0d fields", scenario_count, fields);
            end
            scenario_count++;
        end
        $fclose(file);
    endtask

    // Frame writer stand-in, one word every one to four cycles
    task automatic write_frame(input int index, input logic buffer);
        for (int address = 0; address < 1024; address++) begin
            @(negedge clk);
            frame_wr_en     = 1'b1;
            frame_wr_buffer = buffer;
            frame_wr_addr   = 10'(address);
            frame_wr_data   = frame_words[index * 1024 + address];
            @(negedge clk);
            frame_wr_en = 1'b0;
            repeat ($urandom_range(0, 2)) @(negedge clk);
        end
    endtask

    task automatic check_twiddles();
        int mismatches;
        mismatches = 0;
        for (int entry = 0; entry < 256; entry++) begin
            for (int bank = 0; bank < 2; bank++) begin
                if (twiddle_memory[bank][entry] !== twiddle_table[entry]) begin
                    mismatches++;
                end
            end
        end
        if (mismatches != 0) begin
            $error("twiddle banks: %0d entries differ from the reference table", mismatches);
            errors++;
        end
    endtask

    // Spectra as the banks hold them: position p in bank p[0]^p[9], row p[9:1]
    task automatic check_spectra(input logic buffer);
        int mismatches;
        mismatches = 0;
        for (int position = 0; position < 1024; position++) begin
            logic [9:0] address;
            logic       bank;
            address = 10'(position);
            bank = address[0] ^ address[9];
            if (code_memory[bank][address[9:1]] !== spectra[position]) begin
                mismatches++;
            end
            if (frame_memory[{buffer, bank}][address[9:1]] !== spectra[1024 + position]) begin
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            $error("first frame: %0d spectrum words differ from the reference", mismatches);
            errors++;
        end else begin
            $display("first frame: code and frame spectra match the reference");
        end
    endtask

    task automatic check_results(input int index);
        int mismatches;
        mismatches = 0;
        if (result_tag !== scenario_tag[index]) begin
            mismatches++;
        end
        for (int bin = 0; bin < 5; bin++) begin
            if ((result_peak[bin] !== 17'(expected_peak[index][bin])) ||
                (result_lag[bin] !== 9'(expected_lag[index][bin])) ||
                (result_sum[bin] !== 26'(expected_sum[index][bin]))) begin
                mismatches++;
            end
        end
        for (int bin = 0; bin < 5; bin++) begin
            $display("  bin %2d: peak %6d lag %3d sum %8d   expected %6d %3d %8d", bin - 2,
                     result_peak[bin], result_lag[bin], result_sum[bin],
                     expected_peak[index][bin], expected_lag[index][bin], expected_sum[index][bin]);
        end
        if (mismatches != 0) begin
            $error("frame %0d: %0d result fields differ", index, mismatches);
            errors++;
        end
    endtask

    task automatic run_mbist(input bit interrupt_init);
        int waited;
        @(negedge clk);
        quiesce_req = 1'b1;
        waited = 0;
        while (!quiesce_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 100) begin
                $fatal(1, "no quiesce_ack");
            end
        end
        $display("quiesce_ack after %0d cycles, busy %0b ready %0b", waited, busy, ready);
        if (busy || ready || accepting) begin
            $error("quiesced with busy %0b ready %0b accepting %0b", busy, ready, accepting);
            errors++;
        end
        @(negedge clk);
        scramble = 1'b1;
        @(negedge clk);
        scramble = 1'b0;
        repeat (200) @(negedge clk);
        quiesce_req = 1'b0;
        @(negedge clk);
        reinit = 1'b1;
        @(negedge clk);
        reinit = 1'b0;
        if (interrupt_init) begin
            repeat (3000) @(negedge clk);
            run_mbist_during_init();
        end
        waited = 0;
        while (!ready) begin
            @(negedge clk);
            waited++;
            if (waited > INIT_TIMEOUT) begin
                $fatal(1, "not ready after reinit");
            end
        end
        $display("ready %0d cycles after reinit", waited);
        check_twiddles();
    endtask

    // A second request while the table is being rebuilt
    task automatic run_mbist_during_init();
        int waited;
        @(negedge clk);
        quiesce_req = 1'b1;
        waited = 0;
        while (!quiesce_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 100) begin
                $fatal(1, "no quiesce_ack during initialization");
            end
        end
        $display("quiesce_ack during initialization after %0d cycles", waited);
        scramble = 1'b1;
        @(negedge clk);
        scramble = 1'b0;
        repeat (50) @(negedge clk);
        quiesce_req = 1'b0;
        @(negedge clk);
        reinit = 1'b1;
        @(negedge clk);
        reinit = 1'b0;
    endtask

    int frame_cycles;
    int frame_cycles_reload;
    int frames_checked;
    int publishes;

    always @(posedge clk) begin
        if (result_valid) begin
            publishes++;
        end
    end

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------

    // The peak finder's stored bins load at a bin start, its pair registers
    // with a searched sample, and the published set at a publish or a frame
    // accept; their clocks must not run in other cycles
    int bin_starts    = 0;
    int peak_samples  = 0;
    int result_events = 0;
    int store_edges   = 0;
    int pair_edges    = 0;
    int result_edges  = 0;

    always @(posedge u_acquisition.datapath_clk) begin
        if (u_acquisition.bin_start) begin
            bin_starts++;
        end
        if (u_acquisition.write_valid && u_acquisition.dest_peak && !u_acquisition.quiesce_req) begin
            peak_samples++;
        end
    end

    always @(posedge clk) begin
        if (u_acquisition.publish || u_acquisition.accept_frame) begin
            result_events++;
        end
    end

    always @(posedge u_acquisition.u_peak_finder.store_clk) begin
        store_edges++;
    end

    always @(posedge u_acquisition.u_peak_finder.pair_clk) begin
        pair_edges++;
    end

    always @(posedge u_acquisition.result_clk) begin
        result_edges++;
    end

    initial begin
        int   waited;
        int   started;
        int   publishes_before;
        int   elapsed;
        int   first_abort;
        logic buffer;

        errors            = 0;
        cycle             = 0;
        publishes         = 0;
        frames_checked    = 0;
        frame_cycles      = 0;
        frame_cycles_reload = 0;
        scramble          = 1'b0;
        enable            = 1'b0;
        code_seed         = '0;
        code_start        = '0;
        code_load         = 1'b0;
        code_autostep     = 1'b0;
        frame_wr_en       = 1'b0;
        frame_wr_buffer   = 1'b0;
        frame_wr_addr     = '0;
        frame_wr_data     = '0;
        frame_done        = 1'b0;
        frame_done_buffer = 1'b0;
        frame_done_tag    = '0;
        quiesce_req       = 1'b0;
        reinit            = 1'b0;
        rst_n             = 1'b0;

        read_cases();
        $display("%0d frames in the scenario", scenario_count);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        waited = 0;
        while (!ready) begin
            @(negedge clk);
            waited++;
            if (waited > INIT_TIMEOUT) begin
                $fatal(1, "not ready after reset");
            end
        end
        $display("ready %0d cycles after reset", waited);
        check_twiddles();
        enable = 1'b1;

        first_abort = -1;
        for (int index = scenario_count - 1; index >= 0; index--) begin
            if (scenario_abort[index] != 0) begin
                first_abort = index;
            end
        end

        write_frame(0, 1'b0);
        for (int index = 0; index < scenario_count; index++) begin
            buffer = 1'(index % 2);
            @(negedge clk);
            code_autostep = 1'(scenario_autostep[index]);
            if (scenario_load[index] != 0) begin
                code_seed  = 10'(scenario_seed[index]);
                code_start = 10'(scenario_start[index]);
                code_load  = 1'b1;
                @(negedge clk);
                code_load = 1'b0;
            end
            waited = 0;
            while (!accepting) begin
                @(negedge clk);
                waited++;
                if (waited > 100) begin
                    $fatal(1, "frame %0d: acquisition does not accept", index);
                end
            end
            frame_done        = 1'b1;
            frame_done_buffer = buffer;
            frame_done_tag    = scenario_tag[index];
            started           = cycle;
            publishes_before  = publishes;
            @(negedge clk);
            frame_done = 1'b0;
            @(negedge clk);
            if (!busy || accepting) begin
                $error("frame %0d: busy %0b accepting %0b after hand-over", index, busy, accepting);
                errors++;
            end

            if (scenario_abort[index] != 0) begin
                repeat (scenario_abort[index]) @(negedge clk);
                $display("frame %0d: quiesce request %0d cycles into the frame", index, scenario_abort[index]);
                run_mbist(index == first_abort);
                if (publishes != publishes_before) begin
                    $error("frame %0d: abandoned frame was published", index);
                    errors++;
                end
                if (index + 1 < scenario_count) begin
                    write_frame(index + 1, !buffer);
                end
                continue;
            end

            fork
                begin
                    if (index + 1 < scenario_count) begin
                        write_frame(index + 1, !buffer);
                    end
                end
                begin
                    // A hand-over while busy is ignored
                    if (index == 1) begin
                        repeat (5000) @(negedge clk);
                        frame_done        = 1'b1;
                        frame_done_buffer = !buffer;
                        frame_done_tag    = '1;
                        @(negedge clk);
                        frame_done = 1'b0;
                    end
                end
                begin
                    while (!result_valid) begin
                        @(negedge clk);
                        if (cycle - started > 2 * FRAME_LIMIT) begin
                            $fatal(1, "frame %0d: no result", index);
                        end
                    end
                    elapsed = cycle - started;
                end
            join

            $display("frame %0d: published %0d cycles after hand-over%s", index, elapsed,
                     scenario_load[index] != 0 ? " (code reload)" : "");
            if (scenario_load[index] != 0) begin
                frame_cycles_reload = (elapsed > frame_cycles_reload) ? elapsed : frame_cycles_reload;
            end
            frame_cycles = (elapsed > frame_cycles) ? elapsed : frame_cycles;
            check_results(index);
            if (index == 0) begin
                check_spectra(buffer);
            end
            frames_checked++;
        end

        $display("gated clocks: %0d store edges for %0d bin starts, %0d pair edges for %0d peak samples, %0d result edges for %0d publishes and accepts",
                 store_edges, bin_starts, pair_edges, peak_samples, result_edges, result_events);
        if (store_edges != bin_starts || pair_edges != peak_samples || result_edges != result_events
                || bin_starts == 0 || peak_samples == 0 || result_events == 0) begin
            $error("a gated clock runs in cycles without its load");
            errors++;
        end

        $display("FIGURE frame_cycles %0d", frame_cycles);
        $display("frame cycles with a code reload: %0d", frame_cycles_reload);
        if (frame_cycles > FRAME_LIMIT) begin
            $error("frame cycles %0d over the limit %0d", frame_cycles, FRAME_LIMIT);
            errors++;
        end
        if (errors == 0) begin
            $display("%0d passed, 0 failed", frames_checked);
        end else begin
            $display("%0d passed, %0d failed", 0, errors);
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
