// ============================================================================
// bank_router.sv : bank mapping, address and write registers, read select
// ============================================================================

module bank_router (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             abort,
    input  logic             buffer,

    // Stage configuration
    input  logic             mode_dit,
    input  logic             mode_product,
    input  logic [9:0]       span_bit,
    input  logic [9:0]       pair_bit,
    input  logic             source_work,
    input  logic             source_frame,
    input  logic             source_generator,
    input  logic             dest_work,
    input  logic             dest_frame,
    input  logic             dest_code,

    // Issue
    input  logic             issue,
    input  logic             issue_lane1,
    input  logic [9:0]       base,
    input  logic [8:0]       exponent0,
    input  logic [8:0]       exponent1,
    input  logic [9:0]       code_position,
    input  logic             chip,

    // Twiddle initializer
    input  logic             table_write,
    input  logic [7:0]       table_address,
    input  logic [31:0]      table_data,

    // Lanes
    output logic [31:0]      lane0_a,
    output logic [31:0]      lane0_b,
    output logic [31:0]      lane0_coefficient,
    output logic [31:0]      lane1_a,
    output logic [31:0]      lane1_b,
    output logic [31:0]      lane1_coefficient,
    input  logic             write_valid,
    input  logic             write_lane1,
    input  logic [9:0]       write_base,
    input  logic [31:0]      lane0_result_a,
    input  logic [31:0]      lane0_result_b,
    input  logic [31:0]      lane1_result_a,
    input  logic [31:0]      lane1_result_b,

    // Frame banks of the buffer in work, registered by frame_router
    output logic [1:0]       frame_read,
    output logic [1:0][8:0]  frame_read_row,
    output logic [1:0]       frame_write,
    output logic [1:0][8:0]  frame_write_row,
    output logic [1:0][31:0] frame_write_data,
    input  logic [3:0][31:0] frame_rdata,

    // Code banks
    output logic [1:0]       code_req,
    output logic [1:0]       code_we,
    output logic [1:0][8:0]  code_addr,
    output logic [1:0][31:0] code_wdata,
    input  logic [1:0][31:0] code_rdata,

    // Workspace banks
    output logic [3:0]       work_rd_req,
    output logic [3:0][7:0]  work_rd_addr,
    input  logic [3:0][31:0] work_rdata,
    output logic [3:0]       work_wr_req,
    output logic [3:0][7:0]  work_wr_addr,
    output logic [3:0][31:0] work_wdata,

    // Twiddle banks
    output logic [1:0]       twiddle_req,
    output logic [1:0]       twiddle_we,
    output logic [1:0][7:0]  twiddle_addr,
    output logic [1:0][31:0] twiddle_wdata,
    input  logic [1:0][31:0] twiddle_rdata,

    output logic             quiet
);

    // Workspace bank: bit 0 is the parity of the even address bits, bit 1
    // the parity of the odd ones. Every stage pairs addresses across one
    // bit and the two lanes across a bit of the other parity, so the four
    // operands of a cycle land in four banks. The row is address[9:2].
    function automatic logic [1:0] work_bank(input logic [9:0] position);
        return {^(position & 10'b1010101010), ^(position & 10'b0101010101)};
    endfunction

    // Frame and code bank: address[0] ^ address[9], row address[9:1]
    function automatic logic half_bank(input logic [9:0] position);
        return position[0] ^ position[9];
    endfunction

    // ------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------

    logic [3:0][9:0] read_position;
    logic [3:0]      read_enable;
    logic [3:0][1:0] read_bank;

    assign read_position[0] = base;
    assign read_position[1] = base ^ span_bit;
    assign read_position[2] = base ^ pair_bit;
    assign read_position[3] = base ^ pair_bit ^ span_bit;
    assign read_enable[0]   = issue;
    assign read_enable[1]   = issue;
    assign read_enable[2]   = issue_lane1;
    assign read_enable[3]   = issue_lane1;

    always_comb begin
        for (int operand = 0; operand < 4; operand++) begin
            read_bank[operand] = work_bank(read_position[operand]);
        end
    end

    logic [3:0]      work_read_next;
    logic [3:0][7:0] work_read_row_next;

    always_comb begin
        work_read_next     = '0;
        work_read_row_next = '0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int operand = 0; operand < 4; operand++) begin
                if (source_work && read_enable[operand] && (read_bank[operand] == 2'(bank))) begin
                    work_read_next[bank]     = 1'b1;
                    work_read_row_next[bank] = work_read_row_next[bank] | read_position[operand][9:2];
                end
            end
        end
    end

    // Frame reads: stage 1 takes n and n + 512 for lane 0, the product pass
    // takes position p for lane 0 and p ^ 1 for lane 1
    logic [9:0] frame_first;
    logic [9:0] frame_second;
    logic       frame_reading;

    assign frame_first   = base;
    assign frame_second  = mode_product ? read_position[2] : read_position[1];
    assign frame_reading = issue && (source_frame || mode_product);

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            frame_read[bank]     = frame_reading && !abort;
            frame_read_row[bank] = (half_bank(frame_first) == 1'(bank)) ? frame_first[9:1] : frame_second[9:1];
        end
    end

    // Code reads for the product pass at q and q ^ 1
    logic [9:0] code_second;

    assign code_second = code_position ^ 10'd1;

    // ------------------------------------------------------------------
    // Write requests
    // ------------------------------------------------------------------

    logic [3:0][9:0]  write_position;
    logic [3:0]       write_enable;
    logic [3:0][31:0] write_word;

    assign write_position[0] = write_base;
    assign write_position[1] = write_base ^ span_bit;
    assign write_position[2] = write_base ^ pair_bit;
    assign write_position[3] = write_base ^ pair_bit ^ span_bit;
    assign write_enable[0]   = write_valid;
    assign write_enable[1]   = write_valid && !mode_product;
    assign write_enable[2]   = write_lane1;
    assign write_enable[3]   = write_lane1 && !mode_product;
    assign write_word[0]     = lane0_result_a;
    assign write_word[1]     = lane0_result_b;
    assign write_word[2]     = lane1_result_a;
    assign write_word[3]     = lane1_result_b;

    logic [3:0]       work_write_next;
    logic [3:0][7:0]  work_write_row_next;
    logic [3:0][31:0] work_write_data_next;

    always_comb begin
        work_write_next      = '0;
        work_write_row_next  = '0;
        work_write_data_next = '0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int operand = 0; operand < 4; operand++) begin
                if (dest_work && write_enable[operand] && (work_bank(write_position[operand]) == 2'(bank))) begin
                    work_write_next[bank]      = 1'b1;
                    work_write_row_next[bank]  = work_write_row_next[bank] | write_position[operand][9:2];
                    work_write_data_next[bank] = work_write_data_next[bank] | write_word[operand];
                end
            end
        end
    end

    // Stage 10 of a forward transform writes positions 2m and 2m + 1
    logic [1:0]       half_write_next;
    logic [1:0][8:0]  half_write_row_next;
    logic [1:0][31:0] half_write_data_next;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            half_write_next[bank]     = write_valid && !abort;
            half_write_row_next[bank] = write_position[0][9:1];
            if (half_bank(write_position[0]) == 1'(bank)) begin
                half_write_data_next[bank] = write_word[0];
            end else begin
                half_write_data_next[bank] = write_word[1];
            end
        end
    end

    assign frame_write      = dest_frame ? half_write_next : 2'b00;
    assign frame_write_row  = half_write_row_next;
    assign frame_write_data = half_write_data_next;

    // ------------------------------------------------------------------
    // Address and write registers
    // ------------------------------------------------------------------

    logic [1:0] code_write_next;
    logic       code_reading;
    logic       code_first_bank;

    assign code_write_next = dest_code ? half_write_next : 2'b00;
    assign code_reading    = issue && mode_product && !abort;
    assign code_first_bank = half_bank(code_position);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_rd_req   <= '0;
            work_rd_addr  <= '0;
            work_wr_req   <= '0;
            work_wr_addr  <= '0;
            work_wdata    <= '0;
            code_req      <= '0;
            code_we       <= '0;
            code_addr     <= '0;
            code_wdata    <= '0;
            twiddle_req   <= '0;
            twiddle_we    <= '0;
            twiddle_addr  <= '0;
            twiddle_wdata <= '0;
        end else begin
            work_rd_req  <= abort ? 4'b0000 : work_read_next;
            work_rd_addr <= work_read_row_next;
            work_wr_req  <= abort ? 4'b0000 : work_write_next;
            work_wr_addr <= work_write_row_next;
            for (int bank = 0; bank < 4; bank++) begin
                if (work_write_next[bank]) begin
                    work_wdata[bank] <= work_write_data_next[bank];
                end
            end

            for (int bank = 0; bank < 2; bank++) begin
                code_req[bank] <= code_write_next[bank] || code_reading;
                code_we[bank]  <= code_write_next[bank];
                if (code_write_next[bank]) begin
                    code_addr[bank] <= half_write_row_next[bank];
                end else if (code_first_bank == 1'(bank)) begin
                    code_addr[bank] <= code_position[9:1];
                end else begin
                    code_addr[bank] <= code_second[9:1];
                end
                if (code_write_next[bank]) begin
                    code_wdata[bank] <= half_write_data_next[bank];
                end
            end

            // The initializer and the transforms never run together
            if (table_write) begin
                twiddle_req   <= abort ? 2'b00 : 2'b11;
                twiddle_we    <= 2'b11;
                twiddle_addr  <= {table_address, table_address};
                twiddle_wdata <= {table_data, table_data};
            end else begin
                twiddle_req[0]  <= issue && !mode_product && !abort;
                twiddle_req[1]  <= issue_lane1 && !mode_product && !abort;
                twiddle_we      <= 2'b00;
                twiddle_addr[0] <= exponent0[7:0];
                twiddle_addr[1] <= exponent1[7:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Read select tags, from the address register to the read data register
    // ------------------------------------------------------------------

    logic [2:0][3:0][1:0] tag_work_bank;
    logic [2:0]           tag_frame_bank;
    logic [2:0]           tag_code_bank;
    logic [2:0][1:0]      tag_rotate;
    logic [2:0]           tag_chip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_work_bank  <= '0;
            tag_frame_bank <= '0;
            tag_code_bank  <= '0;
            tag_rotate     <= '0;
            tag_chip       <= '0;
        end else begin
            tag_work_bank[0]  <= read_bank;
            tag_work_bank[1]  <= tag_work_bank[0];
            tag_work_bank[2]  <= tag_work_bank[1];
            tag_frame_bank[0] <= half_bank(frame_first);
            tag_frame_bank[1] <= tag_frame_bank[0];
            tag_frame_bank[2] <= tag_frame_bank[1];
            tag_code_bank[0]  <= code_first_bank;
            tag_code_bank[1]  <= tag_code_bank[0];
            tag_code_bank[2]  <= tag_code_bank[1];
            tag_rotate[0]     <= {exponent1[8], exponent0[8]};
            tag_rotate[1]     <= tag_rotate[0];
            tag_rotate[2]     <= tag_rotate[1];
            tag_chip[0]       <= chip;
            tag_chip[1]       <= tag_chip[0];
            tag_chip[2]       <= tag_chip[1];
        end
    end

    // ------------------------------------------------------------------
    // Lane operands from the read data registers
    // ------------------------------------------------------------------

    logic [31:0] frame_word_first;
    logic [31:0] frame_word_second;
    logic [31:0] code_word_first;
    logic [31:0] code_word_second;
    logic [31:0] generator_word;
    logic [3:0][31:0] work_word;

    assign frame_word_first  = frame_rdata[{buffer, tag_frame_bank[2]}];
    assign frame_word_second = frame_rdata[{buffer, !tag_frame_bank[2]}];
    assign code_word_first   = code_rdata[tag_code_bank[2]];
    assign code_word_second  = code_rdata[!tag_code_bank[2]];
    assign generator_word    = tag_chip[2] ? 32'hc000_0000 : 32'h4000_0000;

    always_comb begin
        for (int operand = 0; operand < 4; operand++) begin
            work_word[operand] = work_rdata[tag_work_bank[2][operand]];
        end
    end

    // Upper quarter: twiddle(e) = (-T[e-256].s, T[e-256].c). DIT multiplies
    // by (c + js), so s is negated; no table value is -32768.
    function automatic logic [31:0] twiddle_word(input logic [31:0] entry, input logic rotate,
                                                  input logic conjugate);
        logic [15:0] cosine;
        logic [15:0] sine;
        cosine = rotate ? 16'(-$signed(entry[15:0])) : entry[31:16];
        sine   = rotate ? entry[31:16] : entry[15:0];
        return {cosine, conjugate ? 16'(-$signed(sine)) : sine};
    endfunction

    always_comb begin
        lane0_a           = '0;
        lane0_b           = '0;
        lane1_a           = '0;
        lane1_b           = '0;
        lane0_coefficient = twiddle_word(twiddle_rdata[0], tag_rotate[2][0], mode_dit);
        lane1_coefficient = twiddle_word(twiddle_rdata[1], tag_rotate[2][1], mode_dit);
        if (source_work) begin
            lane0_a = work_word[0];
            lane0_b = work_word[1];
            lane1_a = work_word[2];
            lane1_b = work_word[3];
        end else if (source_frame) begin
            lane0_a = frame_word_first;
            lane0_b = frame_word_second;
        end else if (source_generator) begin
            lane0_a = generator_word;
            lane1_a = generator_word;
        end else if (mode_product) begin
            lane0_b           = frame_word_first;
            lane1_b           = frame_word_second;
            lane0_coefficient = code_word_first;
            lane1_coefficient = code_word_second;
        end
    end

    assign quiet = ~|{work_rd_req, work_wr_req, code_req, twiddle_req};

`ifndef SYNTHESIS
    // Every cycle's operands sit in distinct banks
    always_ff @(posedge clk) begin
        if (source_work && issue) begin
            for (int first = 0; first < 4; first++) begin
                for (int second = first + 1; second < 4; second++) begin
                    if (read_enable[first] && read_enable[second]) begin
                        assert (read_bank[first] != read_bank[second])
                            else $error("workspace read bank conflict at base %0d", base);
                    end
                end
            end
        end
        if (dest_work && write_valid) begin
            for (int first = 0; first < 4; first++) begin
                for (int second = first + 1; second < 4; second++) begin
                    if (write_enable[first] && write_enable[second]) begin
                        assert (work_bank(write_position[first]) != work_bank(write_position[second]))
                            else $error("workspace write bank conflict at base %0d", write_base);
                    end
                end
            end
        end
        if (frame_reading) begin
            assert (half_bank(frame_first) != half_bank(frame_second))
                else $error("frame read bank conflict at base %0d", base);
        end
        if (code_reading) begin
            assert (half_bank(code_position) != half_bank(code_second))
                else $error("code read bank conflict at %0d", code_position);
        end
        if ((dest_frame || dest_code) && write_valid) begin
            assert (half_bank(write_position[0]) != half_bank(write_position[1]))
                else $error("half bank write conflict at base %0d", write_base);
        end
    end
`endif

endmodule
