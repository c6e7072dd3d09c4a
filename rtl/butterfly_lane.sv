// ============================================================================
// butterfly_lane.sv : radix-2 butterfly and complex product lane
// ============================================================================

module butterfly_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stage_dif,
    input  logic        stage_dit,
    input  logic        stage_product,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] coefficient,
    output logic [31:0] result_a,
    output logic [31:0] result_b
);

    // Words are {re[15:0], im[15:0]} and coefficients {c[15:0], s[15:0]}.
    // The lane multiplies by (c - js); the router negates s for DIT.

    function automatic logic [15:0] half_sum(input logic [15:0] x, input logic [15:0] y);
        logic signed [16:0] total;
        total = $signed({x[15], x}) + $signed({y[15], y}) + 17'sd1;
        return total[16:1];
    endfunction

    // (x - y + 1) >>> 1 reaches 32768 for x = 32767 and y = -32768, so the
    // DIF difference keeps 17 bits into the multiplier and the DIT output
    // saturates at 32767
    function automatic logic [16:0] half_difference(input logic [15:0] x, input logic [15:0] y);
        logic signed [17:0] total;
        total = $signed({{2{x[15]}}, x}) - $signed({{2{y[15]}}, y}) + 18'sd1;
        return total[17:1];
    endfunction

    function automatic logic [15:0] clamp(input logic [16:0] value);
        return (value == 17'h08000) ? 16'h7fff : value[15:0];
    endfunction

    function automatic logic [15:0] saturate(input logic signed [32:0] rounded, input logic fine);
        logic signed [32:0] shifted;
        shifted = fine ? (rounded >>> 7) : (rounded >>> 15);
        if (shifted > 33'sd32767) begin
            return 16'h7fff;
        end else if (shifted < -33'sd32768) begin
            return 16'h8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

    // Local copy of the stage kind, which changes at least two cycles
    // before the first operand of a stage reaches the input register
    logic mode_dif;
    logic mode_dit;
    logic mode_product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_dif     <= 1'b0;
            mode_dit     <= 1'b0;
            mode_product <= 1'b0;
        end else begin
            mode_dif     <= stage_dif;
            mode_dit     <= stage_dit;
            mode_product <= stage_product;
        end
    end

    // Input register
    logic [31:0] input_a;
    logic [31:0] input_b;
    logic [31:0] input_coefficient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_a           <= '0;
            input_b           <= '0;
            input_coefficient <= '0;
        end else begin
            input_a           <= operand_a;
            input_b           <= operand_b;
            input_coefficient <= coefficient;
        end
    end

    // DIF sum and difference
    logic [31:0] early_a;
    logic [33:0] difference;
    logic [31:0] early_coefficient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_a           <= '0;
            difference        <= '0;
            early_coefficient <= '0;
        end else begin
            if (mode_dif) begin
                early_a <= {half_sum(input_a[31:16], input_b[31:16]), half_sum(input_a[15:0], input_b[15:0])};
            end else begin
                early_a <= input_a;
            end
            difference        <= {half_difference(input_a[31:16], input_b[31:16]),
                                  half_difference(input_a[15:0], input_b[15:0])};
            early_coefficient <= input_coefficient;
        end
    end

    // Multiplier stage 1: four real products summed in pairs with the
    // rounding constant. DIF multiplies the difference one cycle later than
    // DIT and the product pass multiply their input, so every mode reaches
    // the write register three cycles after the lane input register.
    logic signed [16:0] multiplicand_re;
    logic signed [16:0] multiplicand_im;
    logic signed [15:0] factor_c;
    logic signed [15:0] factor_s;
    logic signed [32:0] rounding;

    assign multiplicand_re = mode_dif ? difference[33:17] : {input_b[31], input_b[31:16]};
    assign multiplicand_im = mode_dif ? difference[16:0] : {input_b[15], input_b[15:0]};
    assign factor_c        = mode_dif ? early_coefficient[31:16] : input_coefficient[31:16];
    assign factor_s        = mode_dif ? early_coefficient[15:0] : input_coefficient[15:0];
    assign rounding        = mode_product ? 33'sd64 : 33'sd16384;

    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic [31:0]        late_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= '0;
            sum_im <= '0;
            late_a <= '0;
        end else begin
            sum_re <= multiplicand_re * factor_c + multiplicand_im * factor_s + rounding;
            sum_im <= multiplicand_im * factor_c - multiplicand_re * factor_s + rounding;
            late_a <= early_a;
        end
    end

    // Multiplier stage 2: shift and saturate
    logic [31:0] rotated;
    logic [31:0] twiddled;

    assign rotated = {saturate(sum_re, mode_product), saturate(sum_im, mode_product)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddled <= '0;
        end else begin
            twiddled <= rotated;
        end
    end

    // DIT add and subtract, output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_a <= '0;
            result_b <= '0;
        end else if (mode_dif) begin
            result_a <= late_a;
            result_b <= rotated;
        end else if (mode_dit) begin
            result_a <= {half_sum(late_a[31:16], twiddled[31:16]), half_sum(late_a[15:0], twiddled[15:0])};
            result_b <= {clamp(half_difference(late_a[31:16], twiddled[31:16])),
                         clamp(half_difference(late_a[15:0], twiddled[15:0]))};
        end else begin
            result_a <= twiddled;
            result_b <= twiddled;
        end
    end

endmodule
