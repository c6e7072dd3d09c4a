// ============================================================================
// reset_tb.sv : chip outputs known after reset, from X
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

    localparam real CORE_HALF = 4.1665;
    localparam real ADC_HALF  = 25.0;
    localparam real TCK_HALF  = 50.0;

    localparam real RST_LOW   = 400.0;
    localparam real TRST_LOW  = 100.0;
    localparam real WATCH     = 5000.0;

    logic        clk_core = 1'b0;
    logic        clk_adc = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'bx;
    logic        trst_n = 1'bx;
    logic        pps_in = 1'b0;
    logic [11:0] adc_i = '0;
    logic [11:0] adc_q = '0;
    logic        adc_ovr_i = 1'b0;
    logic        adc_ovr_q = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire         pps_out;
    wire  [7:0]  stat;
    wire         mod_chip;
    wire         mod_epoch;
    wire         mod_tx_en;
    wire         tdo;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(ADC_HALF) clk_adc = ~clk_adc;
    always #(TCK_HALF) tck = ~tck;

    ttm_chip u_chip (
        .clk_core  (clk_core),
        .clk_adc   (clk_adc),
        .rst_n     (rst_n),
        .pps_in    (pps_in),
        .adc_i     (adc_i),
        .adc_q     (adc_q),
        .adc_ovr_i (adc_ovr_i),
        .adc_ovr_q (adc_ovr_q),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .trst_n    (trst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .pps_out   (pps_out),
        .stat      (stat),
        .mod_chip  (mod_chip),
        .mod_epoch (mod_epoch),
        .mod_tx_en (mod_tx_en),
        .tdo       (tdo)
    );

    // ------------------------------------------------------------------------
    // Planted fault
    // ------------------------------------------------------------------------

    // +force_x=NAME drives an X onto one output to show that the check sees it
    string forced = "";

    initial begin
        if ($value$plusargs("force_x=%s", forced)) begin
            #(RST_LOW + 1000.0);
            case (forced)
                "irq":       force irq = 1'bx;
                "pps_out":   force pps_out = 1'bx;
                "spi_miso":  force spi_miso = 1'bx;
                "stat":      force stat[5] = 1'bx;
                "mod_chip":  force mod_chip = 1'bx;
                "mod_epoch": force mod_epoch = 1'bx;
                "mod_tx_en": force mod_tx_en = 1'bx;
                "tdo":       force tdo = 1'b0;
                default:     $fatal(1, "no output %s to force", forced);
            endcase
            $display("forced %s at %0.1f ns", forced, $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Watch
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 8;

    string names  [OUTPUTS] = '{"irq", "pps_out", "spi_miso", "stat[7:0]",
                                "mod_chip", "mod_epoch", "mod_tx_en", "tdo"};
    int    widths [OUTPUTS] = '{1, 1, 1, 8, 1, 1, 1, 1};
    int    bad    [OUTPUTS];
    real   first  [OUTPUTS];
    int    samples = 0;
    logic  watching = 1'b0;

    function automatic logic [7:0] value_of(input int index);
        case (index)
            0:       return {7'b0, irq};
            1:       return {7'b0, pps_out};
            2:       return {7'b0, spi_miso};
            3:       return stat;
            4:       return {7'b0, mod_chip};
            5:       return {7'b0, mod_epoch};
            6:       return {7'b0, mod_tx_en};
            default: return {7'b0, tdo};
        endcase
    endfunction

    // tdo must float, every other output must be 0 or 1
    function automatic logic sample_ok(input int index);
        logic [7:0] value;
        value = value_of(index);
        if (index == OUTPUTS - 1) begin
            return value[0] === 1'bz;
        end
        return !$isunknown(value & 8'((1 << widths[index]) - 1));
    endfunction

    task automatic sample_all();
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!sample_ok(index)) begin
                if (bad[index] == 0) begin
                    first[index] = $realtime;
                end
                bad[index]++;
            end
        end
    endtask

    // Both clock edges catch a glitch of one phase, and every change counts
    always @(posedge clk_core or negedge clk_core) begin
        if (watching) begin
            sample_all();
        end
    end

    always @(irq or pps_out or spi_miso or stat or mod_chip or mod_epoch or mod_tx_en or tdo) begin
        if (watching) begin
            #0 sample_all();
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int failures = 0;

    initial begin
        foreach (bad[index]) begin
            bad[index] = 0;
        end

        // +skip_reset leaves both resets unknown and then high, so the check
        // must fail
        #(10.0);
        $display("before reset: %s", snapshot());
        if (!$test$plusargs("skip_reset")) begin
            rst_n  = 1'b0;
            trst_n = 1'b0;
        end
        #(TRST_LOW);
        trst_n = 1'b1;
        #(RST_LOW - TRST_LOW);
        rst_n = 1'b1;
        $display("reset released at %0.1f ns", $realtime);

        watching = 1'b1;
        #(WATCH);
        watching = 1'b0;

        $display("");
        $display("%s %5s  %s %s %7s  %s", pad("output", 10), "width", pad("expected", 9),
                 pad("last", 9), "bad", "result");
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("%s %5d  %s %s %7d  %s", pad(names[index], 10), widths[index],
                     pad(index == OUTPUTS - 1 ? "z" : "0/1", 9), pad(format_value(index), 9),
                     bad[index], bad[index] == 0 ? "ok" : $sformatf("FAIL from %0.1f ns", first[index]));
            if (bad[index] != 0) begin
                failures++;
            end
        end
        $display("");
        $display("%0d samples over %0.0f ns after reset", samples, WATCH);

        if (failures != 0) begin
            $error("reset_tb: %0d outputs unknown or driven after reset", failures);
            $display("reset_tb FAIL");
            $fatal(1);
        end
        $display("reset_tb PASS");
        $finish;
    end

    function automatic string snapshot();
        string text;
        text = "";
        for (int index = 0; index < OUTPUTS; index++) begin
            text = {text, $sformatf("%s=%s ", names[index], format_value(index))};
        end
        return text;
    endfunction

    function automatic string pad(input string text, input int width);
        string result;
        result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    function automatic string format_value(input int index);
        logic [7:0] value;
        string      text;
        value = value_of(index);
        text  = "";
        for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--) begin
            text = {text, $sformatf("%b", value[bit_index])};
        end
        return text;
    endfunction

endmodule
