// ============================================================================
// butterfly_lane.sv : radix-2 butterfly and complex product lane
// ============================================================================

module butterfly_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mode_dif,
    input  logic        mode_dit,
    input  logic        mode_product,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] coefficient,
    output logic [31:0] result_a,
    output logic [31:0] result_b
);

    // Words are {re[15:0], im[15:0]}; coefficients are {c[15:0], s[15:0]}.
    // DIF: A' = (A + B + 1) >>> 1, B' = ((A - B + 1) >>> 1) * (c - js)
    // DIT: t = B * (c + js), A' = (A + t + 1) >>> 1, B' = (A - t + 1) >>> 1
    // Product: A' = F * (C.r - jC.i), rounded at 2^7 instead of 2^15

    function automatic logic [15:0] half_sum(input logic [15:0] x, input logic [15:0] y);
        logic signed [16:0] total;
        total = $signed({x[15], x}) + $signed({y[15], y}) + 17'sd1;
        return total[16:1];
    endfunction

    function automatic logic [15:0] half_difference(input logic [15:0] x, input logic [15:0] y);
        logic signed [16:0] total;
        total = $signed({x[15], x}) - $signed({y[15], y}) + 17'sd1;
        return total[16:1];
    endfunction

    function automatic logic [15:0] round_saturate(input logic signed [32:0] total, input logic fine);
        logic signed [32:0] rounded;
        logic signed [32:0] shifted;
        rounded = total + (fine ? 33'sd64 : 33'sd16384);
        shifted = fine ? (rounded >>> 7) : (rounded >>> 15);
        if (shifted > 33'sd32767) begin
            return 16'h7fff;
        end else if (shifted < -33'sd32768) begin
            return 16'h8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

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
    logic [31:0] difference;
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

    // Multiplier stage 1: four real products
    // DIF multiplies the difference one cycle later than DIT and the product
    // pass multiply their input, so every mode reaches the write register
    // exactly three cycles after the lane input register.
    logic signed [15:0] multiplicand_re;
    logic signed [15:0] multiplicand_im;
    logic signed [15:0] factor_c;
    logic signed [15:0] factor_s;

    assign multiplicand_re = mode_dif ? difference[31:16] : input_b[31:16];
    assign multiplicand_im = mode_dif ? difference[15:0] : input_b[15:0];
    assign factor_c        = mode_dif ? early_coefficient[31:16] : input_coefficient[31:16];
    assign factor_s        = mode_dif ? early_coefficient[15:0] : input_coefficient[15:0];

    logic signed [31:0] product_rc;
    logic signed [31:0] product_is;
    logic signed [31:0] product_ic;
    logic signed [31:0] product_rs;
    logic [31:0]        late_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rc <= '0;
            product_is <= '0;
            product_ic <= '0;
            product_rs <= '0;
            late_a     <= '0;
        end else begin
            product_rc <= multiplicand_re * factor_c;
            product_is <= multiplicand_im * factor_s;
            product_ic <= multiplicand_im * factor_c;
            product_rs <= multiplicand_re * factor_s;
            late_a     <= early_a;
        end
    end

    // Multiplier stage 2: combine, round and saturate
    logic signed [32:0] combined_re;
    logic signed [32:0] combined_im;
    logic [31:0]        rotated;

    always_comb begin
        if (mode_dit) begin
            combined_re = 33'(product_rc) - 33'(product_is);
            combined_im = 33'(product_ic) + 33'(product_rs);
        end else begin
            combined_re = 33'(product_rc) + 33'(product_is);
            combined_im = 33'(product_ic) - 33'(product_rs);
        end
        rotated = {round_saturate(combined_re, mode_product), round_saturate(combined_im, mode_product)};
    end

    logic [31:0] twiddled;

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
            result_b <= {half_difference(late_a[31:16], twiddled[31:16]),
                         half_difference(late_a[15:0], twiddled[15:0])};
        end else begin
            result_a <= twiddled;
            result_b <= twiddled;
        end
    end

endmodule
