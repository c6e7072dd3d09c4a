// ============================================================================
// ttm_chip.sv : Kilkeelo-TTM chip, pad ring around the core
// ============================================================================

module ttm_chip (
    input  logic        clk_core,
    input  logic        clk_adc,
    input  logic        rst_n,
    input  logic        pps_in,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_ovr_i,
    input  logic        adc_ovr_q,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic        spi_miso,
    output logic        irq,
    output logic        pps_out,
    output logic [7:0]  stat,
    output logic        mod_chip,
    output logic        mod_epoch,
    output logic        mod_tx_en,
    output wire         tdo
);

    // ------------------------------------------------------------------------
    // Core-side signals
    // ------------------------------------------------------------------------

    logic        core_clk_core;
    logic        core_clk_adc;
    logic        core_rst_n;
    logic        core_pps_in;
    logic [11:0] core_adc_i;
    logic [11:0] core_adc_q;
    logic        core_adc_ovr_i;
    logic        core_adc_ovr_q;
    logic        core_spi_sclk;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_tck;
    logic        core_tms;
    logic        core_tdi;
    logic        core_trst_n;
    logic        core_scan_en;
    logic        core_test_mode;
    logic        core_spi_miso;
    logic        core_irq;
    logic        core_pps_out;
    logic [7:0]  core_stat;
    logic        core_mod_chip;
    logic        core_mod_epoch;
    logic        core_mod_tx_en;
    logic        tdo_data_next;
    logic        tdo_enable_next;
    logic        tdo_data;
    logic        tdo_enable;

    // ------------------------------------------------------------------------
    // Input pads
    // ------------------------------------------------------------------------

    ttm_pad_in pad_clk_core (
        .pad  (clk_core),
        .core (core_clk_core)
    );

    ttm_pad_in pad_clk_adc (
        .pad  (clk_adc),
        .core (core_clk_adc)
    );

    ttm_pad_in pad_rst_n (
        .pad  (rst_n),
        .core (core_rst_n)
    );

    ttm_pad_in pad_pps_in (
        .pad  (pps_in),
        .core (core_pps_in)
    );

    ttm_pad_in pad_adc_i_0 (
        .pad  (adc_i[0]),
        .core (core_adc_i[0])
    );

    ttm_pad_in pad_adc_i_1 (
        .pad  (adc_i[1]),
        .core (core_adc_i[1])
    );

    ttm_pad_in pad_adc_i_2 (
        .pad  (adc_i[2]),
        .core (core_adc_i[2])
    );

    ttm_pad_in pad_adc_i_3 (
        .pad  (adc_i[3]),
        .core (core_adc_i[3])
    );

    ttm_pad_in pad_adc_i_4 (
        .pad  (adc_i[4]),
        .core (core_adc_i[4])
    );

    ttm_pad_in pad_adc_i_5 (
        .pad  (adc_i[5]),
        .core (core_adc_i[5])
    );

    ttm_pad_in pad_adc_i_6 (
        .pad  (adc_i[6]),
        .core (core_adc_i[6])
    );

    ttm_pad_in pad_adc_i_7 (
        .pad  (adc_i[7]),
        .core (core_adc_i[7])
    );

    ttm_pad_in pad_adc_i_8 (
        .pad  (adc_i[8]),
        .core (core_adc_i[8])
    );

    ttm_pad_in pad_adc_i_9 (
        .pad  (adc_i[9]),
        .core (core_adc_i[9])
    );

    ttm_pad_in pad_adc_i_10 (
        .pad  (adc_i[10]),
        .core (core_adc_i[10])
    );

    ttm_pad_in pad_adc_i_11 (
        .pad  (adc_i[11]),
        .core (core_adc_i[11])
    );

    ttm_pad_in pad_adc_q_0 (
        .pad  (adc_q[0]),
        .core (core_adc_q[0])
    );

    ttm_pad_in pad_adc_q_1 (
        .pad  (adc_q[1]),
        .core (core_adc_q[1])
    );

    ttm_pad_in pad_adc_q_2 (
        .pad  (adc_q[2]),
        .core (core_adc_q[2])
    );

    ttm_pad_in pad_adc_q_3 (
        .pad  (adc_q[3]),
        .core (core_adc_q[3])
    );

    ttm_pad_in pad_adc_q_4 (
        .pad  (adc_q[4]),
        .core (core_adc_q[4])
    );

    ttm_pad_in pad_adc_q_5 (
        .pad  (adc_q[5]),
        .core (core_adc_q[5])
    );

    ttm_pad_in pad_adc_q_6 (
        .pad  (adc_q[6]),
        .core (core_adc_q[6])
    );

    ttm_pad_in pad_adc_q_7 (
        .pad  (adc_q[7]),
        .core (core_adc_q[7])
    );

    ttm_pad_in pad_adc_q_8 (
        .pad  (adc_q[8]),
        .core (core_adc_q[8])
    );

    ttm_pad_in pad_adc_q_9 (
        .pad  (adc_q[9]),
        .core (core_adc_q[9])
    );

    ttm_pad_in pad_adc_q_10 (
        .pad  (adc_q[10]),
        .core (core_adc_q[10])
    );

    ttm_pad_in pad_adc_q_11 (
        .pad  (adc_q[11]),
        .core (core_adc_q[11])
    );

    ttm_pad_in pad_adc_ovr_i (
        .pad  (adc_ovr_i),
        .core (core_adc_ovr_i)
    );

    ttm_pad_in pad_adc_ovr_q (
        .pad  (adc_ovr_q),
        .core (core_adc_ovr_q)
    );

    ttm_pad_in pad_spi_sclk (
        .pad  (spi_sclk),
        .core (core_spi_sclk)
    );

    ttm_pad_in pad_spi_cs_n (
        .pad  (spi_cs_n),
        .core (core_spi_cs_n)
    );

    ttm_pad_in pad_spi_mosi (
        .pad  (spi_mosi),
        .core (core_spi_mosi)
    );

    ttm_pad_in pad_tck (
        .pad  (tck),
        .core (core_tck)
    );

    ttm_pad_in pad_tms (
        .pad  (tms),
        .core (core_tms)
    );

    ttm_pad_in pad_tdi (
        .pad  (tdi),
        .core (core_tdi)
    );

    ttm_pad_in pad_trst_n (
        .pad  (trst_n),
        .core (core_trst_n)
    );

    ttm_pad_in pad_scan_en (
        .pad  (scan_en),
        .core (core_scan_en)
    );

    ttm_pad_in pad_test_mode (
        .pad  (test_mode),
        .core (core_test_mode)
    );

    // ------------------------------------------------------------------------
    // Output pads
    // ------------------------------------------------------------------------

    ttm_pad_out pad_spi_miso (
        .pad  (spi_miso),
        .core (core_spi_miso)
    );

    ttm_pad_out pad_irq (
        .pad  (irq),
        .core (core_irq)
    );

    ttm_pad_out pad_pps_out (
        .pad  (pps_out),
        .core (core_pps_out)
    );

    ttm_pad_out pad_stat_0 (
        .pad  (stat[0]),
        .core (core_stat[0])
    );

    ttm_pad_out pad_stat_1 (
        .pad  (stat[1]),
        .core (core_stat[1])
    );

    ttm_pad_out pad_stat_2 (
        .pad  (stat[2]),
        .core (core_stat[2])
    );

    ttm_pad_out pad_stat_3 (
        .pad  (stat[3]),
        .core (core_stat[3])
    );

    ttm_pad_out pad_stat_4 (
        .pad  (stat[4]),
        .core (core_stat[4])
    );

    ttm_pad_out pad_stat_5 (
        .pad  (stat[5]),
        .core (core_stat[5])
    );

    ttm_pad_out pad_stat_6 (
        .pad  (stat[6]),
        .core (core_stat[6])
    );

    ttm_pad_out pad_stat_7 (
        .pad  (stat[7]),
        .core (core_stat[7])
    );

    ttm_pad_out pad_mod_chip (
        .pad  (mod_chip),
        .core (core_mod_chip)
    );

    ttm_pad_out pad_mod_epoch (
        .pad  (mod_epoch),
        .core (core_mod_epoch)
    );

    ttm_pad_out pad_mod_tx_en (
        .pad  (mod_tx_en),
        .core (core_mod_tx_en)
    );

    ttm_pad_tri pad_tdo (
        .pad    (tdo),
        .core   (tdo_data),
        .enable (tdo_enable)
    );

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    // West edge
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_w0 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_w0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_w0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_w0 ();

    // North edge
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_n0 ();
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_n1 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_n0 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_n1 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_n0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_n1 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_n2 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_n0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_n1 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_n2 ();

    // South edge
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_s0 ();
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_s1 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_s0 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_s1 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_s0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_s0 ();

    // East edge
    (* keep *) ttm_pad_supply #(.KIND("VDD"))   pad_vdd_e0 ();
    (* keep *) ttm_pad_supply #(.KIND("VSS"))   pad_vss_e0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVDD")) pad_iovdd_e0 ();
    (* keep *) ttm_pad_supply #(.KIND("IOVSS")) pad_iovss_e0 ();

    // ------------------------------------------------------------------------
    // TDO stage, clocked by tck straight from its pad
    // ------------------------------------------------------------------------

    ttm_tdo_register u_tdo (
        .tck         (core_tck),
        .rst_n       (core_trst_n),
        .data_next   (tdo_data_next),
        .enable_next (tdo_enable_next),
        .data        (tdo_data),
        .enable      (tdo_enable)
    );

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    ttm_core u_core (

        .clk_core        (core_clk_core),
        .clk_adc         (core_clk_adc),
        .rst_n           (core_rst_n),
        .pps_in          (core_pps_in),
        .adc_i           (core_adc_i),
        .adc_q           (core_adc_q),
        .adc_ovr_i       (core_adc_ovr_i),
        .adc_ovr_q       (core_adc_ovr_q),
        .spi_sclk        (core_spi_sclk),
        .spi_cs_n        (core_spi_cs_n),
        .spi_mosi        (core_spi_mosi),
        .tck             (core_tck),
        .tms             (core_tms),
        .tdi             (core_tdi),
        .trst_n          (core_trst_n),
        .scan_en         (core_scan_en),
        .test_mode       (core_test_mode),
        .spi_miso        (core_spi_miso),
        .irq             (core_irq),
        .pps_out         (core_pps_out),
        .stat            (core_stat),
        .mod_chip        (core_mod_chip),
        .mod_epoch       (core_mod_epoch),
        .mod_tx_en       (core_mod_tx_en),
        .tdo_data_next   (tdo_data_next),
        .tdo_enable_next (tdo_enable_next)
    );

endmodule
