// ============================================================================
// adc_receiver_tb.sv : word register, 1PPS flag and transmit flag
// ============================================================================

module adc_receiver_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [11:0] adc_i = '0;
    logic [11:0] adc_q = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        pps_in = 1'b1;
    logic        epoch_next = 1'b0;
    logic        word_valid;
    logic [27:0] word;

    always #25 clk = ~clk;

    adc_receiver dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .adc_ovr_i  (adc_ovr_i),
        .adc_ovr_q  (adc_ovr_q),
        .pps_in     (pps_in),
        .epoch_next (epoch_next),
        .word_valid (word_valid),
        .word       (word)
    );

    int          errors = 0;
    int          words = 0;
    int          flags = 0;
    int          edges_since_rise = -1;
    logic [25:0] expected = '0;
    bit          expect_valid = 1'b0;

    // Inputs change after each edge; the edge registers what it saw
    always @(posedge clk) begin
        if (expect_valid) begin
            if (word_valid !== 1'b1 || word[25:0] !== expected) begin
                $display("ERROR: word %h, expected %h", word[25:0], expected);
                errors++;
            end
            words++;
        end
        if (word_valid && word[27]) begin
            flags++;
            if (edges_since_rise != 3) begin
                $display("ERROR: 1PPS flag %0d edges after the rise", edges_since_rise);
                errors++;
            end
        end else if (edges_since_rise == 3) begin
            $display("ERROR: no 1PPS flag 3 edges after the rise");
            errors++;
        end
        if (edges_since_rise >= 0) begin
            edges_since_rise <= edges_since_rise + 1;
        end
        expected     <= {epoch_next, adc_ovr_q, adc_ovr_i, adc_q, adc_i};
        expect_valid <= rst_n;
        #1;
        adc_i      = 12'($urandom);
        adc_q      = 12'($urandom);
        adc_ovr_i  = ($urandom % 16) == 0;
        adc_ovr_q  = ($urandom % 16) == 0;
        epoch_next = ($urandom % 8) == 0;
    end

    task automatic pps_rise();
        #(20 + $urandom % 40);
        pps_in           = 1'b1;
        edges_since_rise = 0;
        repeat (200) @(posedge clk);
        pps_in = 1'b0;
        repeat (50) @(posedge clk);
    endtask

    initial begin
        // 1PPS already high at reset release gives no flag
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        pps_in = 1'b0;
        repeat (20) @(posedge clk);
        for (int k = 0; k < 5; k++) begin
            pps_rise();
        end
        if (flags != 5) begin
            $display("ERROR: %0d 1PPS flags, expected 5", flags);
            errors++;
        end
        $display("%0d words, %0d 1PPS flags, %0d errors", words, flags, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $fatal(1, "UNIT FAIL");
        end
    end

endmodule
