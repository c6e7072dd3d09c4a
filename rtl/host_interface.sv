// ============================================================================
// host_interface.sv : SPI register file, result holding and interrupt
// ============================================================================

module host_interface #(
    parameter int CHANNELS = 3
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      clock_gate_test,

    input  logic                      spi_sclk,
    input  logic                      spi_cs_n,
    input  logic                      spi_mosi,
    output logic                      spi_miso,
    output logic                      irq,

    // CONTROL and the setting registers
    output logic                      acq_enable,
    output logic                      adc_reset,
    output logic                      tx_enable,
    output logic                      code_autostep,
    output logic [CHANNELS-1:0]       channel_enable,
    output logic [31:0]               capture_nco,
    output logic [9:0]                acq_code_seed,
    output logic [9:0]                acq_code_start,
    output logic                      code_load,
    output logic [9:0]                tx_seed,
    output logic [22:0]               pps_out_phase,
    output logic [CHANNELS-1:0][9:0]  ch_seed,
    output logic [CHANNELS-1:0][9:0]  ch_start_chip,
    output logic [CHANNELS-1:0][31:0] ch_start_count,
    output logic [CHANNELS-1:0][31:0] ch_carrier,
    output logic [CHANNELS-1:0][31:0] ch_code_freq,
    output logic [CHANNELS-1:0][27:0] ch_gains,
    output logic [CHANNELS-1:0][31:0] ch_lock_thr,

    // STATUS sources, the last six as pulses
    input  logic                      acq_ready,
    input  logic                      acq_busy,
    input  logic                      record_valid,
    input  logic                      mbist_busy,
    input  logic                      fifo_overflow,
    input  logic                      frame_overrun,
    input  logic                      record_overflow,
    input  logic                      result_new,
    input  logic                      mbist_dropped,
    input  logic                      adc_overrange,
    output logic [13:0]               status,

    // Read-only sources
    input  logic [39:0]               sample_count,
    input  logic [39:0]               result_tag,
    input  logic [4:0][16:0]          result_peak,
    input  logic [4:0][8:0]           result_lag,
    input  logic [4:0][25:0]          result_sum,
    output logic                      read_lo,
    input  logic [63:0]               record,
    input  logic [CHANNELS-1:0]       ch_running,
    input  logic [CHANNELS-1:0]       ch_code_lock,
    input  logic [CHANNELS-1:0]       ch_carrier_lock,
    input  logic [CHANNELS-1:0][15:0] ch_q,
    input  logic [CHANNELS-1:0][31:0] ch_carrier_now,
    input  logic [CHANNELS-1:0][31:0] ch_prompt
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [6:0]  CHIP_ID         = 7'h00;
    localparam logic [6:0]  CONTROL         = 7'h01;
    localparam logic [6:0]  STATUS          = 7'h02;
    localparam logic [6:0]  IRQ_ENABLE      = 7'h03;
    localparam logic [6:0]  CAPTURE_NCO     = 7'h04;
    localparam logic [6:0]  ACQ_CODE        = 7'h05;
    localparam logic [6:0]  TX_CODE         = 7'h06;
    localparam logic [6:0]  PPS_OUT_PHASE   = 7'h07;
    localparam logic [6:0]  SAMPLE_COUNT_LO = 7'h08;
    localparam logic [6:0]  SAMPLE_COUNT_HI = 7'h09;
    localparam logic [6:0]  RESULT_TAG_LO   = 7'h10;
    localparam logic [6:0]  RESULT_TAG_HI   = 7'h11;
    localparam logic [6:0]  RESULT_BIN_BASE = 7'h12;
    localparam logic [6:0]  RECORD_LO       = 7'h21;
    localparam logic [6:0]  RECORD_HI       = 7'h22;

    // Channel registers at 0x40 + 16c, by offset
    localparam logic [3:0]  CH_CODE        = 4'h0;
    localparam logic [3:0]  CH_START       = 4'h1;
    localparam logic [3:0]  CH_CARRIER     = 4'h2;
    localparam logic [3:0]  CH_CODE_FREQ   = 4'h3;
    localparam logic [3:0]  CH_GAINS       = 4'h4;
    localparam logic [3:0]  CH_LOCK_THR    = 4'h5;
    localparam logic [3:0]  CH_STATUS      = 4'h6;
    localparam logic [3:0]  CH_CARRIER_NOW = 4'h7;
    localparam logic [3:0]  CH_PROMPT      = 4'h8;

    localparam logic [31:0] CHIP_ID_VALUE  = 32'h7713_0001;
    localparam logic [13:0] STATUS_BITS    = 14'b11_1111_0000_1111;

    // ------------------------------------------------------------------------
    // SPI target
    // ------------------------------------------------------------------------

    logic        command_done;
    logic        command_read;
    logic [6:0]  command_address;
    logic [31:0] read_data;
    logic        write_strobe;
    logic [31:0] write_data;

    spi_target u_spi (
        .clk             (clk),
        .rst_n           (rst_n),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .command_done    (command_done),
        .command_read    (command_read),
        .command_address (command_address),
        .read_data       (read_data),
        .write_strobe    (write_strobe),
        .write_data      (write_data)
    );

    logic read_command;
    logic result_copy;

    assign read_command = command_done & command_read;
    assign read_lo      = read_command && (command_address == RECORD_LO);
    assign result_copy  = read_command && (command_address == RESULT_TAG_LO);

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    logic                channel_page;
    logic [1:0]          channel_index;
    logic [3:0]          channel_offset;
    logic [CHANNELS-1:0] channel_write;

    assign channel_page   = command_address[6];
    assign channel_index  = command_address[5:4];
    assign channel_offset = command_address[3:0];

    always_comb begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            channel_write[channel] = write_strobe && channel_page && (channel_index == 2'(channel));
        end
    end

    logic write_control;
    logic write_status;
    logic write_irq_enable;
    logic write_capture_nco;
    logic write_acq_code;
    logic write_tx_code;
    logic write_pps_out_phase;

    assign write_control       = write_strobe && (command_address == CONTROL);
    assign write_status        = write_strobe && (command_address == STATUS);
    assign write_irq_enable    = write_strobe && (command_address == IRQ_ENABLE);
    assign write_capture_nco   = write_strobe && (command_address == CAPTURE_NCO);
    assign write_acq_code      = write_strobe && (command_address == ACQ_CODE);
    assign write_tx_code       = write_strobe && (command_address == TX_CODE);
    assign write_pps_out_phase = write_strobe && (command_address == PPS_OUT_PHASE);

    // ------------------------------------------------------------------------
    // Setting registers
    // ------------------------------------------------------------------------

    logic settings_clk;

    ttm_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (write_strobe),
        .test_enable (clock_gate_test),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_enable     <= 1'b0;
            adc_reset      <= 1'b0;
            tx_enable      <= 1'b0;
            code_autostep  <= 1'b0;
            channel_enable <= '0;
        end else if (write_control) begin
            acq_enable     <= write_data[0];
            adc_reset      <= write_data[1];
            tx_enable      <= write_data[2];
            code_autostep  <= write_data[3];
            channel_enable <= write_data[4 +: CHANNELS];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_load <= 1'b0;
        end else begin
            code_load <= write_acq_code;
        end
    end

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_nco    <= '0;
            acq_code_seed  <= '0;
            acq_code_start <= '0;
            tx_seed        <= '0;
            pps_out_phase  <= '0;
        end else begin
            if (write_capture_nco) begin
                capture_nco <= write_data;
            end
            if (write_acq_code) begin
                acq_code_seed  <= write_data[9:0];
                acq_code_start <= write_data[25:16];
            end
            if (write_tx_code) begin
                tx_seed <= write_data[9:0];
            end
            if (write_pps_out_phase) begin
                pps_out_phase <= write_data[22:0];
            end
        end
    end

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            ch_seed        <= '0;
            ch_start_chip  <= '0;
            ch_start_count <= '0;
            ch_carrier     <= '0;
            ch_code_freq   <= '0;
            ch_gains       <= '0;
            ch_lock_thr    <= '0;
        end else begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (channel_write[channel]) begin
                    case (channel_offset)
                        CH_CODE: begin
                            ch_seed[channel]       <= write_data[9:0];
                            ch_start_chip[channel] <= write_data[25:16];
                        end
                        CH_START:     ch_start_count[channel] <= write_data;
                        CH_CARRIER:   ch_carrier[channel]     <= write_data;
                        CH_CODE_FREQ: ch_code_freq[channel]   <= write_data;
                        CH_GAINS:     ch_gains[channel]       <= write_data[27:0];
                        CH_LOCK_THR:  ch_lock_thr[channel]    <= write_data;
                        default:      ;
                    endcase
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // STATUS and interrupt
    // ------------------------------------------------------------------------

    logic [13:8] sticky;
    logic [13:8] sticky_set;
    logic [13:8] sticky_clear;
    logic [13:0] irq_enable;

    assign sticky_set = {adc_overrange, mbist_dropped, result_new,
                         record_overflow, frame_overrun, fifo_overflow};

    assign sticky_clear = write_status ? write_data[13:8] : '0;

    // A flag raised in the cycle of its clearing write stays set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    assign status = {sticky, 4'b0000, mbist_busy, record_valid, acq_busy, acq_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
            irq        <= 1'b0;
        end else begin
            if (write_irq_enable) begin
                irq_enable <= write_data[13:0] & STATUS_BITS;
            end
            irq <= (status & irq_enable) != '0;
        end
    end

    // ------------------------------------------------------------------------
    // Result holding registers
    // ------------------------------------------------------------------------

    logic             result_exists;
    logic             hold_exists;
    logic [39:0]      hold_tag;
    logic [4:0][16:0] hold_peak;
    logic [4:0][8:0]  hold_lag;
    logic [4:0][25:0] hold_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_exists <= 1'b0;
        end else if (result_new) begin
            result_exists <= 1'b1;
        end
    end

    logic hold_clk;

    ttm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (result_copy),
        .test_enable (clock_gate_test),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_exists <= 1'b0;
            hold_tag    <= '0;
            hold_peak   <= '0;
            hold_lag    <= '0;
            hold_sum    <= '0;
        end else if (result_copy) begin
            hold_exists <= result_exists | result_new;
            hold_tag    <= result_tag;
            hold_peak   <= result_peak;
            hold_lag    <= result_lag;
            hold_sum    <= result_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    logic [31:0] channel_data;
    logic [31:0] bin_data;
    logic [31:0] control_value;

    always_comb begin
        control_value = '0;
        control_value[0] = acq_enable;
        control_value[1] = adc_reset;
        control_value[2] = tx_enable;
        control_value[3] = code_autostep;
        control_value[4 +: CHANNELS] = channel_enable;
    end

    always_comb begin
        bin_data = '0;
        for (int bin = 0; bin < 5; bin++) begin
            if (command_address == RESULT_BIN_BASE + 7'(3 * bin)) begin
                bin_data = {15'd0, hold_peak[bin]};
            end
            if (command_address == RESULT_BIN_BASE + 7'(3 * bin + 1)) begin
                bin_data = {23'd0, hold_lag[bin]};
            end
            if (command_address == RESULT_BIN_BASE + 7'(3 * bin + 2)) begin
                bin_data = {6'd0, hold_sum[bin]};
            end
        end
    end

    always_comb begin
        channel_data = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel_index == 2'(channel)) begin
                case (channel_offset)
                    CH_CODE:        channel_data = {6'd0, ch_start_chip[channel], 6'd0, ch_seed[channel]};
                    CH_START:       channel_data = ch_start_count[channel];
                    CH_CARRIER:     channel_data = ch_carrier[channel];
                    CH_CODE_FREQ:   channel_data = ch_code_freq[channel];
                    CH_GAINS:       channel_data = {4'd0, ch_gains[channel]};
                    CH_LOCK_THR:    channel_data = ch_lock_thr[channel];
                    CH_STATUS:      channel_data = {ch_q[channel], 13'd0, ch_carrier_lock[channel],
                                                    ch_code_lock[channel], ch_running[channel]};
                    CH_CARRIER_NOW: channel_data = ch_carrier_now[channel];
                    CH_PROMPT:      channel_data = ch_prompt[channel];
                    default:        channel_data = '0;
                endcase
            end
        end
    end

    always_comb begin
        if (channel_page) begin
            read_data = channel_data;
        end else begin
            case (command_address)
                CHIP_ID:         read_data = CHIP_ID_VALUE;
                CONTROL:         read_data = control_value;
                STATUS:          read_data = {18'd0, status};
                IRQ_ENABLE:      read_data = {18'd0, irq_enable};
                CAPTURE_NCO:     read_data = capture_nco;
                ACQ_CODE:        read_data = {6'd0, acq_code_start, 6'd0, acq_code_seed};
                TX_CODE:         read_data = {22'd0, tx_seed};
                PPS_OUT_PHASE:   read_data = {9'd0, pps_out_phase};
                SAMPLE_COUNT_LO: read_data = sample_count[31:0];
                SAMPLE_COUNT_HI: read_data = {24'd0, sample_count[39:32]};
                RESULT_TAG_LO:   read_data = hold_tag[31:0];
                RESULT_TAG_HI:   read_data = {23'd0, hold_exists, hold_tag[39:32]};
                RECORD_LO:       read_data = record[31:0];
                RECORD_HI:       read_data = record[63:32];
                default:         read_data = bin_data;
            endcase
        end
    end

endmodule
