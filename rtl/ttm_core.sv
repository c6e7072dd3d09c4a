// ============================================================================
// ttm_core.sv : Kilkeelo-TTM core, units, memories and clock glue
// ============================================================================

module ttm_core #(
    parameter int CHANNELS = 2
) (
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
    output logic        tdo_data_next,
    output logic        tdo_enable_next
);

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    // Clocks and resets
    logic        core_clk;
    logic        adc_clk;
    logic        core_rst_n;
    logic        adc_rst_n;
    logic        core_if_rst_n;
    logic        adc_if_rst_n;
    logic        if_reset_in;
    logic        capture_mode;
    logic        core_root_enable;
    logic        adc_root_enable;
    logic        clock_gate_test;

    // TAP
    logic        mbist_request;
    logic [47:0] mbist_status;
    logic [2:0]  scan_config;
    logic        capture_select;
    logic        gate_force;
    logic        scan_out_enable;

    // ADC receiver and sample FIFO
    logic        epoch_next;
    logic        word_valid;
    logic [27:0] word;
    logic        fifo_valid;
    logic [27:0] fifo_data;
    logic        fifo_pop;
    logic        fifo_overflow;

    // Capture
    logic        sample_valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [39:0] sample_count;
    logic        sample_tx;
    logic [1:0]  sample_tx_pos;
    logic        sample_pps;
    logic [1:0]  sample_pps_pos;
    logic        sample_ovr;
    logic [39:0] count_now;
    logic        frame_wr_en;
    logic        frame_wr_buffer;
    logic [9:0]  frame_wr_addr;
    logic [31:0] frame_wr_data;
    logic        frame_done;
    logic        frame_done_buffer;
    logic [39:0] frame_done_tag;
    logic        frame_overrun;
    logic        mbist_dropped;
    logic        writer_idle;

    // Acquisition
    logic             acq_accepting;
    logic             acq_ready;
    logic             acq_busy;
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

    // Tracking
    logic                      epoch_valid;
    logic [1:0]                epoch_channel;
    logic [39:0]               epoch_count;
    logic [15:0]               epoch_fraction;
    logic [1:0]                epoch_lock;
    logic [CHANNELS-1:0]       ch_running;
    logic [CHANNELS-1:0]       ch_code_lock;
    logic [CHANNELS-1:0]       ch_carrier_lock;
    logic [CHANNELS-1:0][15:0] ch_q;
    logic [CHANNELS-1:0][31:0] ch_carrier_now;
    logic [CHANNELS-1:0][31:0] ch_prompt;

    // Timestamp and 1PPS
    logic        pps_valid;
    logic [39:0] pps_count;
    logic [15:0] pps_fraction;
    logic        read_lo;
    logic [63:0] record;
    logic        record_valid;
    logic        record_overflow;

    // Host registers
    logic                      acq_enable;
    logic                      adc_reset;
    logic                      tx_enable;
    logic                      code_autostep;
    logic [CHANNELS-1:0]       channel_enable;
    logic [31:0]               capture_nco;
    logic [9:0]                acq_code_seed;
    logic [9:0]                acq_code_start;
    logic                      code_load;
    logic [9:0]                tx_seed;
    logic [22:0]               pps_out_phase;
    logic [CHANNELS-1:0][9:0]  ch_seed;
    logic [CHANNELS-1:0][9:0]  ch_start_chip;
    logic [CHANNELS-1:0][31:0] ch_start_count;
    logic [CHANNELS-1:0][31:0] ch_carrier;
    logic [CHANNELS-1:0][31:0] ch_code_freq;
    logic [CHANNELS-1:0][27:0] ch_gains;
    logic [CHANNELS-1:0][31:0] ch_lock_thr;
    logic [13:0]               status;
    logic                      adc_overrange;

    // MBIST
    logic              quiesce_req;
    logic              reinit;
    logic              mbist_busy;
    logic              bist_en;
    logic              sram_bist_en;
    logic              bist_clear;
    logic              sp_access;
    logic              sp_access_low;
    logic              sp_write;
    logic [8:0]        sp_address;
    logic              sp_data;
    logic              sp_check;
    logic              sp_check_low;
    logic              sp_expect;
    logic              tp_access;
    logic              tp_write;
    logic              tp_port;
    logic [7:0]        tp_address;
    logic              tp_data;
    logic              tp_check;
    logic              tp_expect;
    logic [11:0]       bist_fail;
    logic [11:0][31:0] bist_fail_bits;

    // Scan
    logic [7:0]  scan_tail;
    logic [7:0]  status_pins;

    // ------------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------------

    assign capture_select  = scan_config[0];
    assign gate_force      = scan_config[1];
    assign scan_out_enable = scan_config[2];

    // In capture the domain not chosen by SCAN_CFG stays off
    assign capture_mode     = test_mode & ~scan_en;
    assign core_root_enable = ~(capture_mode & capture_select);
    assign adc_root_enable  = ~(capture_mode & ~capture_select);
    assign clock_gate_test  = scan_en | gate_force;

    // The force bit must not reopen a held root, so these take scan_en alone
    ttm_clock_gate u_core_root_gate (
        .clk         (clk_core),
        .enable      (core_root_enable),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    ttm_clock_gate u_adc_root_gate (
        .clk         (clk_adc),
        .enable      (adc_root_enable),
        .test_enable (scan_en),
        .gated_clk   (adc_clk)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    ttm_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    ttm_reset_sync u_adc_reset_sync (
        .clk       (adc_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (adc_rst_n)
    );

    // The register bit is a scan flop, so it is kept off the reset in scan
    assign if_reset_in = rst_n & ~(adc_reset & ~test_mode);

    ttm_reset_sync u_core_if_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (if_reset_in),
        .test_mode (test_mode),
        .rst_n_out (core_if_rst_n)
    );

    ttm_reset_sync u_adc_if_reset_sync (
        .clk       (adc_clk),
        .rst_n_in  (if_reset_in),
        .test_mode (test_mode),
        .rst_n_out (adc_if_rst_n)
    );

    // ------------------------------------------------------------------------
    // ADC side
    // ------------------------------------------------------------------------

    adc_receiver u_adc_receiver (
        .clk        (adc_clk),
        .rst_n      (adc_if_rst_n),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .adc_ovr_i  (adc_ovr_i),
        .adc_ovr_q  (adc_ovr_q),
        .pps_in     (pps_in),
        .epoch_next (epoch_next),
        .word_valid (word_valid),
        .word       (word)
    );

    sample_fifo u_sample_fifo (
        .wr_clk   (adc_clk),
        .wr_rst_n (adc_if_rst_n),
        .wr_en    (word_valid),
        .wr_data  (word),
        .rd_clk   (core_clk),
        .rd_rst_n (core_if_rst_n),
        .rd_en    (fifo_pop),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data),
        .overflow (fifo_overflow)
    );

    tx_generator u_tx (
        .clk        (adc_clk),
        .rst_n      (adc_rst_n),
        .tx_enable  (tx_enable),
        .seed       (tx_seed),
        .mod_chip   (mod_chip),
        .mod_epoch  (mod_epoch),
        .mod_tx_en  (mod_tx_en),
        .epoch_next (epoch_next)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    capture u_capture (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .if_rst_n          (core_if_rst_n),
        .clock_gate_test   (clock_gate_test),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .fifo_pop          (fifo_pop),
        .nco_freq          (capture_nco),
        .acq_accepting     (acq_accepting),
        .acq_enabled       (acq_enable),
        .mbist_hold        (quiesce_req),
        .sample_valid      (sample_valid),
        .sample_i          (sample_i),
        .sample_q          (sample_q),
        .sample_count      (sample_count),
        .sample_tx         (sample_tx),
        .sample_tx_pos     (sample_tx_pos),
        .sample_pps        (sample_pps),
        .sample_pps_pos    (sample_pps_pos),
        .sample_ovr        (sample_ovr),
        .count_now         (count_now),
        .frame_wr_en       (frame_wr_en),
        .frame_wr_buffer   (frame_wr_buffer),
        .frame_wr_addr     (frame_wr_addr),
        .frame_wr_data     (frame_wr_data),
        .frame_done        (frame_done),
        .frame_done_buffer (frame_done_buffer),
        .frame_done_tag    (frame_done_tag),
        .frame_overrun     (frame_overrun),
        .mbist_dropped     (mbist_dropped),
        .writer_idle       (writer_idle)
    );

    // ------------------------------------------------------------------------
    // Acquisition
    // ------------------------------------------------------------------------

    acquisition u_acquisition (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .clock_gate_test   (clock_gate_test),
        .enable            (acq_enable),
        .code_seed         (acq_code_seed),
        .code_start        (acq_code_start),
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
        .accepting         (acq_accepting),
        .ready             (acq_ready),
        .busy              (acq_busy),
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

    // ------------------------------------------------------------------------
    // Tracking, timestamp and 1PPS
    // ------------------------------------------------------------------------

    tracking #(
        .CHANNELS (CHANNELS)
    ) u_tracking (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .sample_valid    (sample_valid),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_count    (sample_count),
        .channel_enable  (channel_enable),
        .ch_seed         (ch_seed),
        .ch_start_chip   (ch_start_chip),
        .ch_start_count  (ch_start_count),
        .ch_carrier      (ch_carrier),
        .ch_code_freq    (ch_code_freq),
        .ch_gains        (ch_gains),
        .ch_lock_thr     (ch_lock_thr),
        .epoch_valid     (epoch_valid),
        .epoch_channel   (epoch_channel),
        .epoch_count     (epoch_count),
        .epoch_fraction  (epoch_fraction),
        .epoch_lock      (epoch_lock),
        .ch_running      (ch_running),
        .ch_code_lock    (ch_code_lock),
        .ch_carrier_lock (ch_carrier_lock),
        .ch_q            (ch_q),
        .ch_carrier_now  (ch_carrier_now),
        .ch_prompt       (ch_prompt)
    );

    timestamp #(
        .CHANNELS (CHANNELS)
    ) u_timestamp (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .epoch_valid    (epoch_valid),
        .epoch_channel  (epoch_channel),
        .epoch_count    (epoch_count),
        .epoch_fraction (epoch_fraction),
        .epoch_lock     (epoch_lock),
        .pps_valid      (pps_valid),
        .pps_count      (pps_count),
        .pps_fraction   (pps_fraction),
        .sample_valid   (sample_valid),
        .sample_tx      (sample_tx),
        .sample_tx_pos  (sample_tx_pos),
        .sample_count   (sample_count),
        .read_lo        (read_lo),
        .record         (record),
        .record_valid   (record_valid),
        .overflow       (record_overflow)
    );

    pps_unit u_pps (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .sample_valid   (sample_valid),
        .sample_pps     (sample_pps),
        .sample_pps_pos (sample_pps_pos),
        .sample_count   (sample_count),
        .pps_out_phase  (pps_out_phase),
        .pps_valid      (pps_valid),
        .pps_count      (pps_count),
        .pps_fraction   (pps_fraction),
        .pps_out        (pps_out)
    );

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    assign adc_overrange = sample_valid & sample_ovr;

    host_interface #(
        .CHANNELS (CHANNELS)
    ) u_host (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .irq             (irq),
        .acq_enable      (acq_enable),
        .adc_reset       (adc_reset),
        .tx_enable       (tx_enable),
        .code_autostep   (code_autostep),
        .channel_enable  (channel_enable),
        .capture_nco     (capture_nco),
        .acq_code_seed   (acq_code_seed),
        .acq_code_start  (acq_code_start),
        .code_load       (code_load),
        .tx_seed         (tx_seed),
        .pps_out_phase   (pps_out_phase),
        .ch_seed         (ch_seed),
        .ch_start_chip   (ch_start_chip),
        .ch_start_count  (ch_start_count),
        .ch_carrier      (ch_carrier),
        .ch_code_freq    (ch_code_freq),
        .ch_gains        (ch_gains),
        .ch_lock_thr     (ch_lock_thr),
        .acq_ready       (acq_ready),
        .acq_busy        (acq_busy),
        .record_valid    (record_valid),
        .mbist_busy      (mbist_busy),
        .fifo_overflow   (fifo_overflow),
        .frame_overrun   (frame_overrun),
        .record_overflow (record_overflow),
        .result_new      (result_valid),
        .mbist_dropped   (mbist_dropped),
        .adc_overrange   (adc_overrange),
        .status          (status),
        .sample_count    (count_now),
        .result_tag      (result_tag),
        .result_peak     (result_peak),
        .result_lag      (result_lag),
        .result_sum      (result_sum),
        .read_lo         (read_lo),
        .record          (record),
        .ch_running      (ch_running),
        .ch_code_lock    (ch_code_lock),
        .ch_carrier_lock (ch_carrier_lock),
        .ch_q            (ch_q),
        .ch_carrier_now  (ch_carrier_now),
        .ch_prompt       (ch_prompt)
    );

    // ------------------------------------------------------------------------
    // TAP and MBIST
    // ------------------------------------------------------------------------

    jtag_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (tms),
        .tdi             (tdi),
        .tdo_data_next   (tdo_data_next),
        .tdo_enable_next (tdo_enable_next),
        .mbist_request   (mbist_request),
        .mbist_status    (mbist_status),
        .scan_config     (scan_config)
    );

    mbist_controller u_mbist (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .request         (mbist_request),
        .quiesce_req     (quiesce_req),
        .quiesce_ack     (quiesce_ack),
        .writer_idle     (writer_idle),
        .reinit          (reinit),
        .busy            (mbist_busy),
        .bist_en         (bist_en),
        .bist_clear      (bist_clear),
        .sp_access       (sp_access),
        .sp_access_low   (sp_access_low),
        .sp_write        (sp_write),
        .sp_address      (sp_address),
        .sp_data         (sp_data),
        .sp_check        (sp_check),
        .sp_check_low    (sp_check_low),
        .sp_expect       (sp_expect),
        .tp_access       (tp_access),
        .tp_write        (tp_write),
        .tp_port         (tp_port),
        .tp_address      (tp_address),
        .tp_data         (tp_data),
        .tp_check        (tp_check),
        .tp_expect       (tp_expect),
        .fail            (bist_fail),
        .fail_bits       (bist_fail_bits),
        .status          (mbist_status)
    );

    // bist_en is a scan cell and toggles with the shifted data. The macros
    // check no timing on their BIST select, so it is held low while
    // test_mode is high, which covers scan shift and capture.
    assign sram_bist_en = bist_en & ~test_mode;

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) frame0_bank0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (frame_req[0]),
        .we              (frame_we[0]),
        .addr            (frame_addr[0]),
        .wdata           (frame_wdata[0]),
        .rdata           (frame_rdata[0]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[0]),
        .fail_bits       (bist_fail_bits[0])
    );

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) frame0_bank1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (frame_req[1]),
        .we              (frame_we[1]),
        .addr            (frame_addr[1]),
        .wdata           (frame_wdata[1]),
        .rdata           (frame_rdata[1]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[1]),
        .fail_bits       (bist_fail_bits[1])
    );

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) frame1_bank0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (frame_req[2]),
        .we              (frame_we[2]),
        .addr            (frame_addr[2]),
        .wdata           (frame_wdata[2]),
        .rdata           (frame_rdata[2]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[2]),
        .fail_bits       (bist_fail_bits[2])
    );

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) frame1_bank1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (frame_req[3]),
        .we              (frame_we[3]),
        .addr            (frame_addr[3]),
        .wdata           (frame_wdata[3]),
        .rdata           (frame_rdata[3]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[3]),
        .fail_bits       (bist_fail_bits[3])
    );

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) code_bank0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (code_req[0]),
        .we              (code_we[0]),
        .addr            (code_addr[0]),
        .wdata           (code_wdata[0]),
        .rdata           (code_rdata[0]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[4]),
        .fail_bits       (bist_fail_bits[4])
    );

    ttm_sram_1p #(
        .ADDR_BITS (9)
    ) code_bank1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (code_req[1]),
        .we              (code_we[1]),
        .addr            (code_addr[1]),
        .wdata           (code_wdata[1]),
        .rdata           (code_rdata[1]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access),
        .bist_write      (sp_write),
        .bist_address    (sp_address),
        .bist_data       (sp_data),
        .bist_check      (sp_check),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[5]),
        .fail_bits       (bist_fail_bits[5])
    );

    ttm_sram_2p work_bank0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .rd_req          (work_rd_req[0]),
        .rd_addr         (work_rd_addr[0]),
        .rdata           (work_rdata[0]),
        .wr_req          (work_wr_req[0]),
        .wr_addr         (work_wr_addr[0]),
        .wdata           (work_wdata[0]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (bist_fail[6]),
        .fail_bits       (bist_fail_bits[6])
    );

    ttm_sram_2p work_bank1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .rd_req          (work_rd_req[1]),
        .rd_addr         (work_rd_addr[1]),
        .rdata           (work_rdata[1]),
        .wr_req          (work_wr_req[1]),
        .wr_addr         (work_wr_addr[1]),
        .wdata           (work_wdata[1]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (bist_fail[7]),
        .fail_bits       (bist_fail_bits[7])
    );

    ttm_sram_2p work_bank2 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .rd_req          (work_rd_req[2]),
        .rd_addr         (work_rd_addr[2]),
        .rdata           (work_rdata[2]),
        .wr_req          (work_wr_req[2]),
        .wr_addr         (work_wr_addr[2]),
        .wdata           (work_wdata[2]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (bist_fail[8]),
        .fail_bits       (bist_fail_bits[8])
    );

    ttm_sram_2p work_bank3 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .rd_req          (work_rd_req[3]),
        .rd_addr         (work_rd_addr[3]),
        .rdata           (work_rdata[3]),
        .wr_req          (work_wr_req[3]),
        .wr_addr         (work_wr_addr[3]),
        .wdata           (work_wdata[3]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (tp_access),
        .bist_write      (tp_write),
        .bist_port       (tp_port),
        .bist_address    (tp_address),
        .bist_data       (tp_data),
        .bist_check      (tp_check),
        .bist_expect     (tp_expect),
        .fail            (bist_fail[9]),
        .fail_bits       (bist_fail_bits[9])
    );

    ttm_sram_1p #(
        .ADDR_BITS (8)
    ) twiddle_bank0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (twiddle_req[0]),
        .we              (twiddle_we[0]),
        .addr            (twiddle_addr[0]),
        .wdata           (twiddle_wdata[0]),
        .rdata           (twiddle_rdata[0]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access_low),
        .bist_write      (sp_write),
        .bist_address    (sp_address[7:0]),
        .bist_data       (sp_data),
        .bist_check      (sp_check_low),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[10]),
        .fail_bits       (bist_fail_bits[10])
    );

    ttm_sram_1p #(
        .ADDR_BITS (8)
    ) twiddle_bank1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clock_gate_test (clock_gate_test),
        .req             (twiddle_req[1]),
        .we              (twiddle_we[1]),
        .addr            (twiddle_addr[1]),
        .wdata           (twiddle_wdata[1]),
        .rdata           (twiddle_rdata[1]),
        .bist_en         (sram_bist_en),
        .bist_clear      (bist_clear),
        .bist_access     (sp_access_low),
        .bist_write      (sp_write),
        .bist_address    (sp_address[7:0]),
        .bist_data       (sp_data),
        .bist_check      (sp_check_low),
        .bist_expect     (sp_expect),
        .fail            (bist_fail[11]),
        .fail_bits       (bist_fail_bits[11])
    );

    // ------------------------------------------------------------------------
    // Scan tails and status pins
    // ------------------------------------------------------------------------

    // The scan stitch moves each input onto the last flop of a chain
    (* keep *) sg13g2_buf_1 u_scan_tail_0 (.A(1'b0), .X(scan_tail[0]));
    (* keep *) sg13g2_buf_1 u_scan_tail_1 (.A(1'b0), .X(scan_tail[1]));
    (* keep *) sg13g2_buf_1 u_scan_tail_2 (.A(1'b0), .X(scan_tail[2]));
    (* keep *) sg13g2_buf_1 u_scan_tail_3 (.A(1'b0), .X(scan_tail[3]));
    (* keep *) sg13g2_buf_1 u_scan_tail_4 (.A(1'b0), .X(scan_tail[4]));
    (* keep *) sg13g2_buf_1 u_scan_tail_5 (.A(1'b0), .X(scan_tail[5]));
    (* keep *) sg13g2_buf_1 u_scan_tail_6 (.A(1'b0), .X(scan_tail[6]));
    (* keep *) sg13g2_buf_1 u_scan_tail_7 (.A(1'b0), .X(scan_tail[7]));

    assign status_pins = {
        ch_code_lock[0],
        status[10],
        status[9],
        status[8],
        mbist_busy,
        record_valid,
        acq_busy,
        acq_ready
    };

    assign stat = (test_mode & scan_out_enable) ? scan_tail : status_pins;

endmodule
