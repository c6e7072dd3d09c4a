// ============================================================================
// tx_generator_tb.sv : transmit chip sequence and epoch timing
// ============================================================================

module tx_generator_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int         CHIPS   = 2046;
    localparam logic [9:0] TX_SEED = 10'h1A5;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       tx_enable = 1'b0;
    logic [9:0] seed = TX_SEED;
    logic       mod_chip;
    logic       mod_epoch;
    logic       mod_tx_en;
    logic       epoch_next;

    always #25 clk = ~clk;

    tx_generator dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .tx_enable  (tx_enable),
        .seed       (seed),
        .mod_chip   (mod_chip),
        .mod_epoch  (mod_epoch),
        .mod_tx_en  (mod_tx_en),
        .epoch_next (epoch_next)
    );

    logic [0:0] chips [CHIPS];

    int errors = 0;
    int cycle_in_chip = 0;
    int chip_index = -1;
    int epochs = 0;
    bit epoch_next_before = 1'b0;
    bit tx_en_before = 1'b0;
    bit chip_starts;

    // Outputs are looked at in the middle of each cycle
    always @(negedge clk) begin
        chip_starts = 1'b0;
        if (mod_tx_en && !tx_en_before) begin
            chip_index    = 0;
            cycle_in_chip = 0;
            chip_starts   = 1'b1;
        end else if (mod_tx_en) begin
            cycle_in_chip++;
            if (cycle_in_chip == 8) begin
                cycle_in_chip = 0;
                chip_index++;
                chip_starts = 1'b1;
            end
        end
        if (mod_tx_en && chip_index < CHIPS) begin
            if (mod_chip !== chips[chip_index][0] || mod_epoch !== (chip_index % 1023 == 0)) begin
                if (errors < 20) begin
                    $display("ERROR: chip %0d: chip %b epoch %b, expected %b", chip_index, mod_chip,
                             mod_epoch, chips[chip_index][0]);
                end
                errors++;
            end
        end
        if (epoch_next_before !== (chip_starts && mod_epoch)) begin
            $display("ERROR: epoch_next %b before chip %0d (cycle %0d of chip, epoch %b)",
                     epoch_next_before, chip_index, cycle_in_chip, mod_epoch);
            errors++;
        end
        if (epoch_next_before) begin
            epochs++;
        end
        epoch_next_before = epoch_next;
        tx_en_before      = mod_tx_en;
    end

    initial begin
        $readmemh("tests/cases/capture/tx_chips.hex", chips);
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (20) @(posedge clk);

        // Two code periods from an enable between edges
        #7 tx_enable = 1'b1;
        wait (chip_index == CHIPS);
        tx_enable = 1'b0;
        repeat (10) @(posedge clk);
        if (mod_tx_en || mod_chip || mod_epoch) begin
            $display("ERROR: outputs active after disable");
            errors++;
        end

        // Restart at chip 0
        #13 tx_enable = 1'b1;
        wait (chip_index == 100);
        tx_enable = 1'b0;
        repeat (10) @(posedge clk);

        if (epochs != 4) begin
            $display("ERROR: %0d epochs, expected 4", epochs);
            errors++;
        end
        $display("%0d chips and %0d epochs checked, %0d errors", CHIPS + 100, epochs, errors);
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
