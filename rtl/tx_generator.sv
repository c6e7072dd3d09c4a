// ============================================================================
// tx_generator.sv : transmit PN chip stream and epoch marker
// ============================================================================

module tx_generator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       tx_enable,
    input  logic [9:0] seed,
    output logic       mod_chip,
    output logic       mod_epoch,
    output logic       mod_tx_en,
    output logic       epoch_next
);

    logic       enable_sync;
    logic [2:0] chip_phase;
    logic       chip_end;
    logic       code_chip;
    logic       code_epoch;

    ttm_sync u_enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_enable),
        .q     (enable_sync)
    );

    // The generator runs one chip ahead of mod_chip: its state is the chip
    // that the next chip boundary puts out. The seed is static while the
    // transmitter is off, and is loaded in every cycle until it is enabled.
    gold_code u_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (~enable_sync),
        .seed      (seed),
        .advance   (chip_end),
        .chip      (code_chip),
        .chip_next (),
        .epoch     (code_epoch)
    );

    // mod_tx_en also marks the running state; the first chip starts one
    // cycle after the synchronized enable.
    assign chip_end   = enable_sync & (~mod_tx_en | (chip_phase == 3'd7));
    assign epoch_next = chip_end & code_epoch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_phase <= '0;
            mod_chip   <= 1'b0;
            mod_epoch  <= 1'b0;
            mod_tx_en  <= 1'b0;
        end else begin
            mod_tx_en <= enable_sync;
            if (!enable_sync) begin
                chip_phase <= '0;
                mod_chip   <= 1'b0;
                mod_epoch  <= 1'b0;
            end else begin
                chip_phase <= chip_end ? 3'd0 : chip_phase + 3'd1;
                if (chip_end) begin
                    mod_chip  <= code_chip;
                    mod_epoch <= code_epoch;
                end
            end
        end
    end

endmodule
