// ============================================================================
// sample_fifo_tb.sv : sample FIFO ratios, stopped clock, resets, overflow
// ============================================================================

module sample_fifo_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        wr_clk = 1'b0;
    logic        rd_clk = 1'b0;
    logic        wr_rst_n = 1'b0;
    logic        rd_rst_n = 1'b0;
    logic        wr_en = 1'b0;
    logic [27:0] wr_data = '0;
    logic        rd_en;
    logic        rd_valid;
    logic [27:0] rd_data;
    logic        overflow;

    sample_fifo dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_en    (rd_en),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .overflow (overflow)
    );

    // ------------------------------------------------------------------------
    // Clocks: clk_core 8 ns, clk_adc set per case and stoppable
    // ------------------------------------------------------------------------

    realtime adc_half = 20.0;
    bit      adc_running = 1'b1;

    always #4 rd_clk = ~rd_clk;

    always begin
        #(adc_half);
        if (adc_running) begin
            wr_clk = ~wr_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Writer: one word a clk_adc cycle while it has budget, like the receiver
    // ------------------------------------------------------------------------

    int          write_budget = 0;
    logic [27:0] next_value = '0;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_en <= 1'b0;
        end else if (write_budget > 0) begin
            wr_en        <= 1'b1;
            wr_data      <= next_value;
            next_value   <= next_value + 28'd1;
            write_budget <= write_budget - 1;
        end else begin
            wr_en <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Reader: pops at most every 5 cycles, like capture
    // ------------------------------------------------------------------------

    bit          reading = 1'b1;
    bit          strict = 1'b1;
    int          hold_off = 0;
    logic [27:0] expect_next = '0;
    logic [27:0] floor_value = '0;
    int          reads = 0;
    int          overflows = 0;
    int          errors = 0;

    assign rd_en = rd_valid & reading & (hold_off == 0);

    always @(posedge rd_clk) begin
        if (rd_en) begin
            if (rd_data < expect_next || rd_data < floor_value || (strict && rd_data != expect_next)) begin
                if (errors < 20) begin
                    $display("ERROR: read %0d, expected %0d at %0t", rd_data, expect_next, $realtime);
                end
                errors++;
            end
            expect_next <= rd_data + 28'd1;
            reads       <= reads + 1;
            hold_off    <= 4;
        end else if (hold_off > 0) begin
            hold_off <= hold_off - 1;
        end
        if (overflow) begin
            overflows <= overflows + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Watches for the reset cases
    // ------------------------------------------------------------------------

    bit watch_empty = 1'b0;
    bit watch_full = 1'b0;

    always @(posedge rd_clk) begin
        if (watch_empty && rd_valid) begin
            $display("ERROR: read side not empty at %0t", $realtime);
            errors++;
        end
    end

    always @(posedge wr_clk) begin
        if (watch_full && (dut.full || overflow)) begin
            $display("ERROR: write side full at %0t", $realtime);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    task automatic stream(input int words, input realtime half);
        int target;
        adc_half = half;
        target   = reads + words;
        write_budget = words;
        wait (reads == target);
        repeat (20) @(posedge rd_clk);
    endtask

    task automatic joint_reset();
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        repeat (10) @(posedge rd_clk);
        rd_rst_n = 1'b1;
        repeat (3) @(posedge wr_clk);
        wr_rst_n = 1'b1;
    endtask

    task automatic check(input string name, input int expected_reads, input int expected_overflows);
        if (reads != expected_reads || overflows != expected_overflows) begin
            $display("ERROR: %s: %0d reads, %0d overflows; expected %0d and %0d",
                     name, reads, overflows, expected_reads, expected_overflows);
            errors++;
        end
        $display("%-28s reads %5d  overflows %3d  errors %0d", name, reads, overflows, errors);
    endtask

    initial begin
        joint_reset();

        // Ratios 5, 6 and 8, word 0 first
        stream(3000, 20.0);
        check("ratio 5", 3000, 0);
        stream(2000, 24.0);
        check("ratio 6", 5000, 0);
        stream(1000, 32.0);
        check("ratio 8", 6000, 0);
        stream(1000, 21.3);
        check("ratio 5.3", 7000, 0);

        // clk_adc stopped and restarted in the middle of a stream
        adc_half     = 20.0;
        write_budget = 400;
        repeat (600) @(posedge rd_clk);
        adc_running = 1'b0;
        repeat (200) @(posedge rd_clk);
        if (rd_valid) begin
            $display("ERROR: words left with clk_adc stopped");
            errors++;
        end
        adc_running = 1'b1;
        wait (reads == 7400);
        repeat (20) @(posedge rd_clk);
        check("clk_adc stopped", 7400, 0);

        // Overflow: 20 words without reads keep the first 8
        reading      = 1'b0;
        write_budget = 20;
        wait (write_budget == 0);
        repeat (40) @(posedge rd_clk);
        reading = 1'b1;
        strict  = 1'b1;
        repeat (100) @(posedge rd_clk);
        check("overflow", 7408, 12);
        expect_next = next_value;

        // Write side reset alone with both pointers at 5
        joint_reset();
        stream(5, 20.0);
        if (dut.wr_bin != 4'd5 || dut.rd_bin != 4'd5) begin
            $display("ERROR: pointers %0d and %0d before the reset", dut.wr_bin, dut.rd_bin);
            errors++;
        end
        watch_empty = 1'b1;
        wr_rst_n    = 1'b0;
        repeat (10) @(posedge rd_clk);
        @(negedge wr_clk);
        repeat (10) @(posedge rd_clk);
        wr_rst_n = 1'b1;
        repeat (100) @(posedge rd_clk);
        watch_empty = 1'b0;
        stream(3, 20.0);
        check("write side reset", 7416, 12);

        // Read side reset alone with both pointers at 5, words arriving
        joint_reset();
        stream(5, 20.0);
        watch_full   = 1'b1;
        write_budget = 100000;
        repeat (5) @(posedge rd_clk);
        rd_rst_n    = 1'b0;
        floor_value = next_value;
        repeat (50) @(posedge rd_clk);
        rd_rst_n = 1'b1;
        strict   = 1'b0;
        repeat (40) @(posedge rd_clk);
        strict = 1'b1;
        repeat (500) @(posedge rd_clk);
        watch_full   = 1'b0;
        write_budget = 0;
        repeat (100) @(posedge rd_clk);
        if (overflows != 12 || rd_valid) begin
            $display("ERROR: read side reset: %0d overflows, valid %b", overflows, rd_valid);
            errors++;
        end
        $display("%-28s reads %5d  overflows %3d  errors %0d", "read side reset", reads, overflows, errors);

        // ADC interface reset with clk_adc stopped: write side stays in reset
        adc_running = 1'b0;
        wr_rst_n    = 1'b0;
        rd_rst_n    = 1'b0;
        repeat (10) @(posedge rd_clk);
        rd_rst_n    = 1'b1;
        watch_empty = 1'b1;
        repeat (200) @(posedge rd_clk);
        watch_empty = 1'b0;
        adc_running = 1'b1;
        repeat (3) @(posedge wr_clk);
        wr_rst_n    = 1'b1;
        expect_next = next_value;
        begin
            int reads_before;
            reads_before = reads;
            stream(50, 20.0);
            if (reads != reads_before + 50) begin
                $display("ERROR: %0d words after the stopped reset", reads - reads_before);
                errors++;
            end
        end
        $display("%-28s reads %5d  overflows %3d  errors %0d", "reset, clk_adc stopped", reads, overflows, errors);

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL");
        end
    end

    initial begin
        #5ms;
        $fatal(1, "UNIT FAIL: time-out");
    end

endmodule
