// ============================================================================
// twiddle_initializer.sv : CORDIC quarter-wave twiddle table writer
// ============================================================================

module twiddle_initializer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clock_gate_test,
    input  logic        start,
    input  logic        abort,
    output logic        active,
    output logic        done,
    output logic        write_request,
    output logic [7:0]  write_address,
    output logic [31:0] write_data
);

    localparam logic signed [19:0] GAIN_START = 20'sd79591;

    // Angle unit 2*pi/2^24
    function automatic logic [23:0] arctangent(input logic [3:0] step);
        case (step)
            4'd0:    return 24'd2097152;
            4'd1:    return 24'd1238021;
            4'd2:    return 24'd654136;
            4'd3:    return 24'd332050;
            4'd4:    return 24'd166669;
            4'd5:    return 24'd83416;
            4'd6:    return 24'd41718;
            4'd7:    return 24'd20860;
            4'd8:    return 24'd10430;
            4'd9:    return 24'd5215;
            4'd10:   return 24'd2608;
            4'd11:   return 24'd1304;
            4'd12:   return 24'd652;
            4'd13:   return 24'd326;
            4'd14:   return 24'd163;
            default: return 24'd81;
        endcase
    endfunction

    function automatic logic [15:0] scale_down(input logic signed [19:0] value);
        logic signed [19:0] rounded;
        rounded = (value + 20'sd2) >>> 2;
        if (rounded > 20'sd32767) begin
            return 16'h7fff;
        end else if (rounded < -20'sd32768) begin
            return 16'h8000;
        end else begin
            return rounded[15:0];
        end
    endfunction

    logic [7:0]         entry;
    logic [4:0]         step;
    logic               phase;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [23:0] z;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic [23:0]        angle;
    logic               last_step;

    assign last_step = step[4];

    // Sixteen rotation steps of two cycles each, the shifts in the first
    // and the additions in the second, then one cycle that writes the entry
    assign write_request = active && last_step;
    assign write_address = entry;
    assign write_data    = {scale_down(x), scale_down(y)};

    logic cordic_clk;

    ttm_clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (start || active),
        .test_enable (clock_gate_test),
        .gated_clk   (cordic_clk)
    );

    always_ff @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_shifted <= '0;
            y_shifted <= '0;
            angle     <= '0;
        end else if (active) begin
            x_shifted <= x >>> step[3:0];
            y_shifted <= y >>> step[3:0];
            angle     <= arctangent(step[3:0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done   <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                active <= 1'b0;
            end else if (start) begin
                active <= 1'b1;
            end else if (active && last_step && (entry == 8'd255)) begin
                active <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

    always_ff @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
            step  <= '0;
            phase <= 1'b0;
            x     <= '0;
            y     <= '0;
            z     <= '0;
        end else if (!abort) begin
            if (start) begin
                entry <= '0;
                step  <= '0;
                phase <= 1'b0;
                x     <= GAIN_START;
                y     <= '0;
                z     <= '0;
            end else if (active) begin
                if (last_step) begin
                    entry <= entry + 8'd1;
                    step  <= '0;
                    x     <= GAIN_START;
                    y     <= '0;
                    z     <= {2'b00, entry + 8'd1, 14'd0};
                end else if (phase) begin
                    phase <= 1'b0;
                    step  <= step + 5'd1;
                    if (!z[23]) begin
                        x <= x - y_shifted;
                        y <= y + x_shifted;
                        z <= z - $signed(angle);
                    end else begin
                        x <= x + y_shifted;
                        y <= y - x_shifted;
                        z <= z + $signed(angle);
                    end
                end else begin
                    phase <= 1'b1;
                end
            end
        end
    end

endmodule
