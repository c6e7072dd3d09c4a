// ============================================================================
// jtag_tap.sv : IEEE 1149.1 TAP with MBIST and scan registers
// ============================================================================

module jtag_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo_data_next,
    output logic        tdo_enable_next,
    output logic        mbist_request,
    input  logic [47:0] mbist_status,
    output logic [2:0]  scan_config
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    // ------------------------------------------------------------------------
    // Instructions and register values
    // ------------------------------------------------------------------------

    localparam logic [3:0]  IDCODE       = 4'b0001;
    localparam logic [3:0]  MBIST_RUN    = 4'b1000;
    localparam logic [3:0]  MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  SCAN_CFG     = 4'b1010;

    localparam logic [31:0] ID_VALUE        = 32'h7A11_0001;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
    localparam logic [2:0]  SCAN_CFG_RESET  = 3'b100;

    state_t      state;
    state_t      state_next;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [47:0] dr_shift;
    logic [47:0] dr_shifted;
    logic [47:0] status_capture;
    logic        done_sync;
    logic        select_idcode;
    logic        select_status;
    logic        select_scan;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    // The new instruction is taken on the rising edge that leaves Update-IR
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= IR_CAPTURE;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
                SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    assign select_idcode = (instruction == IDCODE);
    assign select_status = (instruction == MBIST_STATUS);
    assign select_scan   = (instruction == SCAN_CFG);

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    ttm_sync u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_status[0]),
        .q     (done_sync)
    );

    // Only done crosses through a synchronizer, so the other bits are
    // captured once it reads 1 and they have settled.
    assign status_capture = {mbist_status[47:1] & {47{done_sync}}, done_sync};

    // One shift register serves every data register, with TDI entering at
    // the selected register's top bit.
    always_comb begin
        dr_shifted     = {1'b0, dr_shift[47:1]};
        dr_shifted[47] = tdi;
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end
        if (select_scan) begin
            dr_shifted[2] = tdi;
        end
        if (!select_idcode && !select_status && !select_scan) begin
            dr_shifted[0] = tdi;
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= {16'd0, ID_VALUE};
            end else if (select_status) begin
                dr_shift <= status_capture;
            end else if (select_scan) begin
                dr_shift <= {45'd0, scan_config};
            end else begin
                dr_shift <= '0;
            end
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            scan_config <= SCAN_CFG_RESET;
        end else if (state == UPDATE_DR && select_scan) begin
            scan_config <= dr_shift[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // MBIST request
    // ------------------------------------------------------------------------

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET || state == UPDATE_IR) begin
            mbist_request <= 1'b0;
        end else if (state == RUN_TEST_IDLE && instruction == MBIST_RUN) begin
            mbist_request <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // TDO, registered on the falling edge outside this unit
    // ------------------------------------------------------------------------

    assign tdo_data_next   = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
    assign tdo_enable_next = (state == SHIFT_IR) || (state == SHIFT_DR);

endmodule
