// ============================================================================
// bist_en_check.svh : SRAM BIST_EN pins held while test_mode is high
// ============================================================================

// No SRAM BIST_EN pin may change once test_mode has been high for
// BIST_EN_SETTLE. The pins are listed by the runner in bist_en_pins.svh.
localparam real BIST_EN_SETTLE = 100.0;
localparam int  BIST_EN_SHOWN  = 50;

`include "bist_en_pins.svh"

wire     test_mode_settled;
logic    bist_en_armed = 1'b0;
logic    [BIST_EN_SLOTS-1:0] bist_en_before;
int      bist_en_moves [BIST_EN_SLOTS];
realtime bist_en_first [BIST_EN_SLOTS];
int      bist_en_total = 0;

initial begin
    foreach (bist_en_moves[pin]) begin
        bist_en_moves[pin] = 0;
        bist_en_first[pin] = -1.0;
    end
end

// Inertial, so it rises only after test_mode has held 1 for the settle time
assign #(BIST_EN_SETTLE) test_mode_settled = test_mode;

// An unknown pin when the check starts counts as a move, since it is not held
task automatic bist_en_event(input int pin, input string kind, input string what);
    if (kind == "moved" && bist_en_first[pin] < 0.0) begin
        bist_en_first[pin] = $realtime;
    end
    bist_en_moves[pin]++;
    bist_en_total++;
    if (bist_en_total <= BIST_EN_SHOWN) begin
        $display("BIST_EN %s: %s %s at %0.3f ns", kind, bist_en_names[pin], what, $realtime);
    end else if (bist_en_total == BIST_EN_SHOWN + 1) begin
        $display("BIST_EN moves after the first %0d are counted, not shown", BIST_EN_SHOWN);
    end
endtask

always @(test_mode_settled or test_mode) begin
    if (test_mode === 1'b1 && test_mode_settled === 1'b1) begin
        if (!bist_en_armed) begin
            bist_en_armed  = 1'b1;
            bist_en_before = bist_en_pins;
            for (int pin = 0; pin < BIST_EN_WATCHED; pin++) begin
                if ($isunknown(bist_en_pins[pin])) begin
                    bist_en_event(pin, "unknown", $sformatf("is %b when the check starts",
                                                           bist_en_pins[pin]));
                end
            end
        end
    end else begin
        bist_en_armed = 1'b0;
    end
end

always @(bist_en_pins) begin
    if (bist_en_armed) begin
        for (int pin = 0; pin < BIST_EN_WATCHED; pin++) begin
            if (bist_en_pins[pin] !== bist_en_before[pin]) begin
                bist_en_event(pin, "moved", $sformatf("%b to %b", bist_en_before[pin],
                                                     bist_en_pins[pin]));
            end
        end
    end
    bist_en_before = bist_en_pins;
end

task automatic bist_en_report();
    $display("");
    $display("   moves  first move (ns)  BIST_EN pin");
    for (int pin = 0; pin < BIST_EN_WATCHED; pin++) begin
        $display("%8d  %15s  %s", bist_en_moves[pin],
                 bist_en_first[pin] < 0.0 ? "-" : $sformatf("%0.3f", bist_en_first[pin]),
                 bist_en_names[pin]);
    end
    $display("BIST_EN check: %0d pins watched from %0.1f ns after test_mode rose, %0d moves",
             BIST_EN_WATCHED, BIST_EN_SETTLE, bist_en_total);
    if (bist_en_total != 0) begin
        $error("BIST_EN moved %0d times while test_mode was high", bist_en_total);
    end
endtask
