// ----------------------------------------------------------------------------
// fit_convert.sv
// Integer and exponent helper operations of the fit engine
// ----------------------------------------------------------------------------

module fit_convert (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [3:0]  operation,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic        halve,
    input  logic        flag_at_issue,
    output logic [31:0] result,
    output logic        less
);

    localparam logic [3:0] OP_CVT  = 4'd3;
    localparam logic [3:0] OP_CMP  = 4'd4;
    localparam logic [3:0] OP_SEL  = 4'd5;
    localparam logic [3:0] OP_SCL  = 4'd6;
    localparam logic [3:0] OP_ISUB = 4'd7;
    localparam logic [3:0] OP_F2I  = 4'd8;
    localparam logic [3:0] OP_GEXP = 4'd9;
    localparam logic [3:0] OP_GMAN = 4'd10;
    localparam logic [3:0] OP_ABS  = 4'd11;

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    localparam logic [1:0] KIND_PASS    = 2'd0;
    localparam logic [1:0] KIND_FLOAT   = 2'd1;
    localparam logic [1:0] KIND_INTEGER = 2'd2;

    // ========================================================================
    // Stage 1: operand classes and single-step operations
    // ========================================================================

    logic [7:0] exponent_a;
    logic [7:0] exponent_b;
    logic       sign_a;
    logic       zero_a;
    logic       nan_a;
    logic       infinite_a;
    logic       nan_b;

    assign exponent_a = operand_a[30:23];
    assign exponent_b = operand_b[30:23];
    assign sign_a = operand_a[31];
    assign zero_a = exponent_a == 8'd0;
    assign nan_a = exponent_a == 8'hFF && operand_a[22:0] != 23'd0;
    assign infinite_a = exponent_a == 8'hFF && operand_a[22:0] == 23'd0;
    assign nan_b = exponent_b == 8'hFF && operand_b[22:0] != 23'd0;

    // Compare on ordered keys, zeros and subnormals as +0
    logic [32:0] key_a;
    logic [32:0] key_b;
    logic        compare_less;

    assign key_a = operand_a[30:23] == 8'd0 ? 33'd0
                 : operand_a[31] ? 33'd0 - {2'b00, operand_a[30:0]} : {2'b00, operand_a[30:0]};
    assign key_b = operand_b[30:23] == 8'd0 ? 33'd0
                 : operand_b[31] ? 33'd0 - {2'b00, operand_b[30:0]} : {2'b00, operand_b[30:0]};
    assign compare_less = !nan_a && !nan_b
                       && (key_a[32] != key_b[32] ? key_a[32] : key_a[31:0] < key_b[31:0]);

    // Scale by a power of two
    logic [10:0] scaled_exponent;
    logic [31:0] scaled;

    assign scaled_exponent = 11'(exponent_a) + {{2{operand_b[8]}}, operand_b[8:0]};

    always_comb begin
        if (nan_a)
            scaled = CANONICAL_NAN;
        else if (infinite_a)
            scaled = operand_a;
        else if (zero_a)
            scaled = {sign_a, 31'd0};
        else if (!scaled_exponent[10] && scaled_exponent[9:0] > 10'd254)
            scaled = {sign_a, 8'hFF, 23'd0};
        else if (scaled_exponent[10] || scaled_exponent == 11'd0)
            scaled = {sign_a, 31'd0};
        else
            scaled = {sign_a, scaled_exponent[7:0], operand_a[22:0]};
    end

    // Integer subtract on the encodings
    logic [31:0] subtrahend;
    logic [31:0] difference;

    assign subtrahend = halve ? {1'b0, operand_a[31:1]} : operand_a;
    assign difference = operand_b - subtrahend;

    // Integer source of CVT and GEXP, as sign and magnitude
    logic [31:0] unbiased_exponent;
    logic [31:0] integer_source;
    logic [31:0] integer_magnitude;

    assign unbiased_exponent = 32'(exponent_a) - 32'd127;
    assign integer_source = operation == OP_GEXP ? unbiased_exponent : operand_a;
    assign integer_magnitude = integer_source[31] ? 32'd0 - integer_source : integer_source;

    // F2I significand with 24 fraction bits below the point
    logic [4:0]  f2i_shift;
    logic [54:0] f2i_placed;
    logic        f2i_round_up;
    logic        f2i_in_range;
    logic        f2i_saturate;
    logic [31:0] f2i_integer;
    logic        f2i_increment;
    logic        f2i_negative;

    assign f2i_shift = 5'(exponent_a - 8'd126);
    assign f2i_placed = {31'd0, 1'b1, operand_a[22:0]} << f2i_shift;
    assign f2i_round_up = f2i_placed[23] && (f2i_placed[22:0] != 23'd0 || f2i_placed[24]);
    assign f2i_in_range = exponent_a >= 8'd126 && exponent_a <= 8'd157;
    assign f2i_saturate = !nan_a && exponent_a >= 8'd158;

    // A negative saturation is formed as -(2^31 - 1) - 1
    always_comb begin
        f2i_integer = 32'd0;
        f2i_increment = 1'b0;
        f2i_negative = 1'b0;
        if (f2i_saturate) begin
            f2i_integer = 32'h7FFF_FFFF;
            f2i_increment = sign_a;
            f2i_negative = sign_a;
        end
        else if (f2i_in_range) begin
            f2i_integer = {1'b0, f2i_placed[54:24]};
            f2i_increment = f2i_round_up;
            f2i_negative = sign_a;
        end
    end

    // Stage 1 select
    logic [31:0] data1;
    logic [1:0]  kind1;
    logic        negative1;
    logic        increment1;

    always_comb begin
        data1 = operand_a;
        kind1 = KIND_PASS;
        negative1 = 1'b0;
        increment1 = 1'b0;
        case (operation)
            OP_CVT, OP_GEXP: begin
                data1 = integer_magnitude;
                kind1 = KIND_FLOAT;
                negative1 = integer_source[31];
            end
            OP_F2I: begin
                data1 = f2i_integer;
                kind1 = KIND_INTEGER;
                negative1 = f2i_negative;
                increment1 = f2i_increment;
            end
            OP_SEL:
                data1 = flag_at_issue ? operand_a : operand_b;
            OP_SCL:
                data1 = scaled;
            OP_ISUB:
                data1 = difference;
            OP_GMAN:
                data1 = {1'b0, 8'd127, operand_a[22:0]};
            OP_ABS:
                data1 = {1'b0, operand_a[30:0]};
            default:
                data1 = operand_a;
        endcase
    end

    // Stage 1 registers
    logic        stage1_clk;
    logic        stage1_valid_q;
    logic [31:0] data1_q;
    logic [1:0]  kind1_q;
    logic        negative1_q;
    logic        increment1_q;
    logic        less1_q;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        data1_q <= data1;
        kind1_q <= kind1;
        negative1_q <= negative1;
        increment1_q <= increment1;
        less1_q <= operation == OP_CMP && compare_less;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid_q <= 1'b0;
        else
            stage1_valid_q <= start;
    end

    // ========================================================================
    // Stage 2: integer to FP32 rounding, signed integer result
    // ========================================================================

    logic [31:0] float_level [6];
    logic [4:0]  leading_zeros;

    assign float_level[5] = data1_q;

    for (genvar k = 4; k >= 0; k--) begin : g_normalize
        assign leading_zeros[k] = float_level[k + 1][31 -: (1 << k)] == '0;
        assign float_level[k] = leading_zeros[k] ? float_level[k + 1] << (1 << k) : float_level[k + 1];
    end

    logic        float_round_up;
    logic        float_carry;
    logic [22:0] float_fraction;
    logic [7:0]  float_exponent;
    logic [31:0] float_value;

    assign float_round_up = float_level[0][7] && (float_level[0][6:0] != 7'd0 || float_level[0][8]);
    assign {float_carry, float_fraction} = {1'b0, float_level[0][30:8]} + 24'(float_round_up);
    assign float_exponent = 8'd158 - 8'(leading_zeros) + 8'(float_carry);
    assign float_value = data1_q == 32'd0 ? 32'd0 : {negative1_q, float_exponent, float_fraction};

    // -(x + r) is formed as ~x + (1 - r)
    logic [31:0] integer_value;

    assign integer_value = (negative1_q ? ~data1_q : data1_q) + 32'(negative1_q ^ increment1_q);

    logic [31:0] data2;

    always_comb begin
        case (kind1_q)
            KIND_FLOAT:
                data2 = float_value;
            KIND_INTEGER:
                data2 = integer_value;
            default:
                data2 = data1_q;
        endcase
    end

    // Stage 2 and 3 registers
    logic        stage2_clk;
    logic        stage2_valid_q;
    logic        stage3_clk;
    logic [31:0] data2_q;
    logic        less2_q;
    logic [31:0] data3_q;
    logic        less3_q;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid_q),
        .test_enable (test_mode),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        data2_q <= data2;
        less2_q <= less1_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2_valid_q <= 1'b0;
        else
            stage2_valid_q <= stage1_valid_q;
    end

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid_q),
        .test_enable (test_mode),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        data3_q <= data2_q;
        less3_q <= less2_q;
    end

    assign result = data3_q;
    assign less = less3_q;

endmodule
