// ============================================================================
// enable_check.svh : SRAM memory enables low at every shift edge
// ============================================================================

// At each rising edge of a port's clock pin, while test_mode and scan_en are
// both 1, the port's MEN pin must be 0. The runner lists the pins in
// enable_pins.svh.
localparam int ENABLE_SHOWN = 50;

`include "enable_pins.svh"

int      enable_high [ENABLE_SLOTS];
int      enable_unknown [ENABLE_SLOTS];
realtime enable_first [ENABLE_SLOTS];
int      enable_total = 0;
int      enable_edges = 0;

initial begin
    foreach (enable_high[pin]) begin
        enable_high[pin]    = 0;
        enable_unknown[pin] = 0;
        enable_first[pin]   = -1.0;
    end
end

// An unknown enable counts, because the macro may then access. Each pin's
// first high and first unknown edge are shown beyond the limit, so that a
// run of unknowns from the start does not hide the first high enable.
task automatic enable_event(input int pin, input logic value);
    logic first;
    if (enable_first[pin] < 0.0) begin
        enable_first[pin] = $realtime;
    end
    if (value === 1'b1) begin
        first = (enable_high[pin] == 0);
        enable_high[pin]++;
    end else begin
        first = (enable_unknown[pin] == 0);
        enable_unknown[pin]++;
    end
    enable_total++;
    if (enable_total <= ENABLE_SHOWN || first) begin
        $display("MEN %s in shift: %s is %b at the %s edge at %0.3f ns",
                 value === 1'b1 ? "high" : "unknown", enable_names[pin], value,
                 enable_clock_names[pin], $realtime);
    end
endtask

for (genvar pin = 0; pin < ENABLE_SLOTS; pin++) begin : g_enable_watch
    always @(posedge enable_clocks[pin]) begin
        if (pin < ENABLE_WATCHED && test_mode === 1'b1 && scan_en === 1'b1) begin
            enable_edges++;
            if (enable_pins[pin] !== 1'b0) begin
                enable_event(pin, enable_pins[pin]);
            end
        end
    end
end

task automatic enable_report();
    int high;
    int unknown;
    high    = 0;
    unknown = 0;
    $display("");
    $display("    high  unknown       first (ns)  MEN pin");
    for (int pin = 0; pin < ENABLE_WATCHED; pin++) begin
        $display("%8d  %7d  %15s  %s", enable_high[pin], enable_unknown[pin],
                 enable_first[pin] < 0.0 ? "-" : $sformatf("%0.3f", enable_first[pin]),
                 enable_names[pin]);
        high    += enable_high[pin];
        unknown += enable_unknown[pin];
    end
    $display("MEN check: %0d pins watched, %0d clock edges in shift, %0d violations (%0d high, %0d unknown)",
             ENABLE_WATCHED, enable_edges, enable_total, high, unknown);
    if (enable_total != 0) begin
        $error("MEN was not 0 at %0d shift edges", enable_total);
    end
endtask
