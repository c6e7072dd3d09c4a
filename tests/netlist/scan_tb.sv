// ============================================================================
// scan_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

    localparam real SHIFT_HALF = 20.0;
    localparam real TCK_HALF   = 50.0;

    localparam int CHAINS  = 8;
    localparam int PATTERN = 64;

    wire         clk_core;
    wire         clk_adc;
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

    // Both shift clocks at 40 ns and in phase
    logic shift_clock = 1'b0;

    always #(SHIFT_HALF) shift_clock = ~shift_clock;
    always #(TCK_HALF) tck = ~tck;

    assign clk_core = shift_clock;
    assign clk_adc  = shift_clock;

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

    `include "bist_en_check.svh"
    `include "enable_check.svh"

    // ------------------------------------------------------------------------
    // Chain report
    // ------------------------------------------------------------------------

    int lengths [CHAINS];
    int longest = 0;

    task automatic read_chains(input string path);
        int    file;
        int    fields;
        int    index;
        int    length;
        int    lockups;
        string line;
        string head;
        string tail;
        logic  seen [CHAINS];

        foreach (seen[chain]) begin
            seen[chain] = 1'b0;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open the chain report %s", path);
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %d %s %s", index, length, lockups, head, tail);
            if (fields != 5) begin
                $fatal(1, "chain report line not understood: %s", line);
            end
            if (index < 0 || index >= CHAINS || seen[index] || length <= 0) begin
                $fatal(1, "chain report: bad or repeated chain %0d of length %0d", index, length);
            end
            seen[index]    = 1'b1;
            lengths[index] = length;
            if (length > longest) begin
                longest = length;
            end
        end
        $fclose(file);
        foreach (seen[chain]) begin
            if (!seen[chain]) begin
                $fatal(1, "chain report has no chain %0d", chain);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // 0011 0101 four times, then its complement; each chain starts at its own
    // offset, so a crossed pair of chains shows up as a mismatch. With
    // +random_seed=N every bit is drawn from a hash of seed, chain and
    // position instead, so the check needs no stored copy.
    int random_seed = -1;

    function automatic logic random_bit(input int chain, input int position);
        logic [31:0] value;
        value = 32'(random_seed) ^ (32'(chain) * 32'h9e37_79b9) ^ (32'(position) * 32'h85eb_ca6b);
        value = value ^ (value >> 16);
        value = value * 32'h7feb_352d;
        value = value ^ (value >> 15);
        value = value * 32'h846c_a68b;
        value = value ^ (value >> 16);
        return value[0];
    endfunction

    function automatic logic pattern_bit(input int chain, input int position);
        logic [7:0] word;
        int         offset;
        if (random_seed >= 0) begin
            return random_bit(chain, position);
        end
        word   = 8'b0011_0101;
        offset = (position + 8 * chain) % PATTERN;
        if (offset < PATTERN / 2) begin
            return word[7 - offset % 8];
        end
        return ~word[7 - offset % 8];
    endfunction

    task automatic drive_scan_in(input int position);
        logic [7:0] scan_in;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern_bit(chain, position);
        end
        adc_i[3:0] = scan_in[3:0];
        adc_q[3:0] = scan_in[7:4];
    endtask

    // ------------------------------------------------------------------------
    // Activity dump
    // ------------------------------------------------------------------------

    // With +vcd=FILE the chip's nets and cell pins are dumped from the shift
    // that fills the longest chain to the end, when every flop holds shifted
    // data
    string vcd_file = "";

    task automatic start_dump();
        $display("activity dump %s from %0t", vcd_file, $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, u_chip);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string path;
    int    mismatches [CHAINS];
    int    unknown_before [CHAINS];
    int    first_bad [CHAINS];
    logic  out_bit;
    int    failed_chains = 0;
    int    cycles;

    initial begin
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain report given (+chains=FILE)");
        end
        read_chains(path);
        void'($value$plusargs("random_seed=%d", random_seed));
        void'($value$plusargs("vcd=%s", vcd_file));
        cycles = longest + PATTERN;
        foreach (mismatches[chain]) begin
            mismatches[chain]     = 0;
            unknown_before[chain] = 0;
            first_bad[chain]      = -1;
        end

        // The TAP reset brings SCAN_CFG to scan-out on; rst_n stays high so
        // that no flop is held in reset while it shifts
        test_mode = 1'b1;
        scan_en   = 1'b1;
        #(10.0);
        trst_n = 1'b0;
        rst_n  = 1'b1;
        #(100.0);
        trst_n = 1'b1;
        @(negedge shift_clock);

        // Read and drive just after the falling edge
        drive_scan_in(0);
        for (int position = 0; position < cycles; position++) begin
            if (position == longest && vcd_file != "") begin
                start_dump();
            end
            @(posedge shift_clock);
            @(negedge shift_clock);
            #(1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                out_bit = stat[chain];
                if (position + 1 < lengths[chain]) begin
                    if ($isunknown(out_bit)) begin
                        unknown_before[chain]++;
                    end
                end else if (position + 1 - lengths[chain] < PATTERN) begin
                    if (out_bit !== pattern_bit(chain, position + 1 - lengths[chain])) begin
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = position + 1;
                        end
                        mismatches[chain]++;
                    end
                end
            end
            drive_scan_in(position + 1);
        end

        $display("");
        $display("chain  length  unknown before  mismatches  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %6d  %14d  %10d  %s", chain, lengths[chain], unknown_before[chain],
                     mismatches[chain], mismatches[chain] == 0 ? "ok" :
                     $sformatf("FAIL from shift %0d", first_bad[chain]));
            if (mismatches[chain] != 0) begin
                failed_chains++;
                $error("chain %0d: pattern not out after exactly %0d shifts", chain, lengths[chain]);
            end
        end
        $display("");
        $display("%0d shifts of %0d pattern bits a chain", cycles, PATTERN);
        bist_en_report();
        enable_report();

        if (failed_chains != 0 || bist_en_total != 0 || enable_total != 0) begin
            $display("scan_tb FAIL");
            $fatal(1);
        end
        $display("scan_tb PASS");
        $finish;
    end

endmodule
