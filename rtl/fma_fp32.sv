// ----------------------------------------------------------------------------
// fma_fp32.sv
// Pipelined FP32 fused multiply-add with one rounding
// ----------------------------------------------------------------------------

module fma_fp32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] operand_c,
    input  logic        negate_product,
    input  logic        negate_addend,
    output logic [31:0] result
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Trailing zeros of a significand with its hidden bit set
    function automatic logic [4:0] trailing_zeros(input logic [22:0] fraction);
        logic [4:0] count;
        count = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (fraction[i])
                count = 5'(i);
        end
        return count;
    endfunction

    // ========================================================================
    // Stage 1: significand product, addend alignment, special operands
    // ========================================================================

    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [7:0]  exponent_c;
    logic        zero_a;
    logic        zero_b;
    logic        zero_c;
    logic        nan_a;
    logic        nan_b;
    logic        nan_c;
    logic        infinite_a;
    logic        infinite_b;
    logic        infinite_c;

    assign exponent_a = operand_a[30:23];
    assign exponent_b = operand_b[30:23];
    assign exponent_c = operand_c[30:23];

    assign zero_a = exponent_a == 8'd0;
    assign zero_b = exponent_b == 8'd0;
    assign zero_c = exponent_c == 8'd0;

    assign nan_a = exponent_a == 8'hFF && operand_a[22:0] != 23'd0;
    assign nan_b = exponent_b == 8'hFF && operand_b[22:0] != 23'd0;
    assign nan_c = exponent_c == 8'hFF && operand_c[22:0] != 23'd0;

    assign infinite_a = exponent_a == 8'hFF && operand_a[22:0] == 23'd0;
    assign infinite_b = exponent_b == 8'hFF && operand_b[22:0] == 23'd0;
    assign infinite_c = exponent_c == 8'hFF && operand_c[22:0] == 23'd0;

    // Signs
    logic product_sign;
    logic addend_sign;
    logic subtract;

    assign product_sign = operand_a[31] ^ operand_b[31] ^ negate_product;
    assign addend_sign = operand_c[31] ^ negate_addend;
    assign subtract = product_sign ^ addend_sign;

    // Results that bypass the datapath: NaN, infinity or a signed zero
    logic product_infinite;
    logic product_zero;
    logic invalid;
    logic bypass;
    logic bypass_infinite;
    logic bypass_sign;

    assign product_infinite = infinite_a | infinite_b;
    assign product_zero = zero_a | zero_b;
    assign invalid = nan_a | nan_b | nan_c
                   | (infinite_a & zero_b)
                   | (zero_a & infinite_b)
                   | (product_infinite & infinite_c & subtract);

    assign bypass = invalid | product_infinite | infinite_c | (product_zero & zero_c);
    assign bypass_infinite = product_infinite | infinite_c;
    assign bypass_sign = product_infinite ? product_sign
                       : infinite_c ? addend_sign
                       : product_sign & addend_sign;

    // Significand product
    logic [23:0] significand_a;
    logic [23:0] significand_b;
    logic [23:0] significand_c;
    logic [47:0] product;

    assign significand_a = zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
    assign significand_b = zero_b ? 24'd0 : {1'b1, operand_b[22:0]};
    assign significand_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};
    assign product = significand_a * significand_b;

    // The product's lowest bit lies at bit 1 of the 75-bit sum and the addend
    // starts 50 bits above it, so the result exponent is ea + eb - 100 less
    // the leading zeros. A larger addend, or any addend beside a zero
    // product, stays at the top and brings its own exponent.
    logic [10:0] exponent_base;
    logic [10:0] exponent_sum;
    logic [10:0] alignment;
    logic [6:0]  shift_amount;
    logic [73:0] aligned_addend;
    logic [6:0]  sticky_threshold;
    logic        addend_sticky;

    assign exponent_sum = 11'(exponent_a) + 11'(exponent_b) - 11'd100;
    assign alignment = exponent_sum - 11'(exponent_c);
    assign exponent_base = (alignment[10] || product_zero) && !zero_c ? 11'(exponent_c) : exponent_sum;

    // Alignment shift, clamped to 0 and to 127
    always_comb begin
        if (alignment[10] || product_zero)
            shift_amount = 7'd0;
        else if (alignment[9:7] != 3'd0)
            shift_amount = 7'd127;
        else
            shift_amount = alignment[6:0];
    end

    assign aligned_addend = {significand_c, 50'd0} >> shift_amount;

    // Addend bits shifted below the sum, from its trailing zeros
    assign sticky_threshold = 7'd51 + 7'(trailing_zeros(operand_c[22:0]));
    assign addend_sticky = !zero_c && !product_zero && !alignment[10] && alignment[9:0] >= 10'(sticky_threshold);

    // Stage 1 registers
    logic        stage1_clk;
    logic        stage1_valid_q;
    logic [47:0] product_q;
    logic [73:0] aligned_addend_q;
    logic        addend_sticky_q;
    logic [10:0] exponent1_q;
    logic        subtract1_q;
    logic        product_sign1_q;
    logic        addend_sign1_q;
    logic        bypass1_q;
    logic        invalid1_q;
    logic        infinite1_q;
    logic        bypass_sign1_q;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_mode),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        product_q <= product;
        aligned_addend_q <= aligned_addend;
        addend_sticky_q <= addend_sticky;
        exponent1_q <= exponent_base;
        subtract1_q <= subtract;
        product_sign1_q <= product_sign;
        addend_sign1_q <= addend_sign;
        bypass1_q <= bypass;
        invalid1_q <= invalid;
        infinite1_q <= bypass_infinite;
        bypass_sign1_q <= bypass_sign;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage1_valid_q <= 1'b0;
        else
            stage1_valid_q <= start;
    end

    // ========================================================================
    // Stage 2: add or subtract, magnitude and sign
    // ========================================================================

    // Both differences are formed, so no negation follows the adder
    logic [74:0] product_extended;
    logic [74:0] addend_extended;
    logic [75:0] addend_term;
    logic [75:0] product_term;
    logic [75:0] forward_sum;
    logic [74:0] reverse_difference;
    logic        forward_negative;
    logic [74:0] magnitude;
    logic        sum_sign;

    assign product_extended = {26'd0, product_q, 1'b0};
    assign addend_extended = {aligned_addend_q, addend_sticky_q};

    assign addend_term = {1'b0, addend_extended};
    assign product_term = subtract1_q ? ~{1'b0, product_extended} : {1'b0, product_extended};
    assign forward_sum = addend_term + product_term + 76'(subtract1_q);
    assign reverse_difference = product_extended - addend_extended;
    assign forward_negative = subtract1_q & forward_sum[75];

    assign magnitude = forward_negative ? reverse_difference : forward_sum[74:0];
    assign sum_sign = forward_negative ? product_sign1_q : addend_sign1_q;

    // Stage 2 registers
    logic        stage2_clk;
    logic        stage2_valid_q;
    logic [74:0] magnitude_q;
    logic        sign2_q;
    logic [10:0] exponent2_q;
    logic        bypass2_q;
    logic        invalid2_q;
    logic        infinite2_q;
    logic        bypass_sign2_q;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid_q),
        .test_enable (test_mode),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        magnitude_q <= magnitude;
        sign2_q <= sum_sign;
        exponent2_q <= exponent1_q;
        bypass2_q <= bypass1_q;
        invalid2_q <= invalid1_q;
        infinite2_q <= infinite1_q;
        bypass_sign2_q <= bypass_sign1_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage2_valid_q <= 1'b0;
        else
            stage2_valid_q <= stage1_valid_q;
    end

    // ========================================================================
    // Stage 3: leading-zero count and normalization
    // ========================================================================

    // Each level tests the top 2^k bits and shifts by 2^k when they are zero
    logic [74:0] normalize_level [8];
    logic [6:0]  leading_zeros;

    assign normalize_level[7] = magnitude_q;

    for (genvar k = 6; k >= 0; k--) begin : g_normalize
        assign leading_zeros[k] = normalize_level[k + 1][74 -: (1 << k)] == '0;
        assign normalize_level[k] = leading_zeros[k] ? normalize_level[k + 1] << (1 << k) : normalize_level[k + 1];
    end

    logic [74:0] normalized;
    logic        sum_zero;
    logic [10:0] exponent_normalized;
    logic        normalized_sticky;

    assign normalized = normalize_level[0];
    assign sum_zero = !normalized[74];
    assign exponent_normalized = exponent2_q - 11'(leading_zeros);
    assign normalized_sticky = normalized[49:0] != 50'd0;

    // Stage 3 registers
    logic        stage3_clk;
    logic [22:0] fraction3_q;
    logic        round3_q;
    logic        sticky3_q;
    logic        zero3_q;
    logic        sign3_q;
    logic [10:0] exponent3_q;
    logic        bypass3_q;
    logic        invalid3_q;
    logic        infinite3_q;
    logic        bypass_sign3_q;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid_q),
        .test_enable (test_mode),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        fraction3_q <= normalized[73:51];
        round3_q <= normalized[50];
        sticky3_q <= normalized_sticky;
        zero3_q <= sum_zero;
        sign3_q <= sign2_q;
        exponent3_q <= exponent_normalized;
        bypass3_q <= bypass2_q;
        invalid3_q <= invalid2_q;
        infinite3_q <= infinite2_q;
        bypass_sign3_q <= bypass_sign2_q;
    end

    // ========================================================================
    // Stage 4: rounding and range
    // ========================================================================

    // The hidden bit is 1 for every nonzero sum, so a carry out of the
    // fraction renormalizes to a zero fraction one exponent higher.
    logic        round_up;
    logic        fraction_carry;
    logic [22:0] fraction_rounded;
    logic [10:0] exponent_final;
    logic        overflow;
    logic        underflow;

    assign round_up = round3_q & (sticky3_q | fraction3_q[0]);
    assign {fraction_carry, fraction_rounded} = {1'b0, fraction3_q} + 24'(round_up);
    assign exponent_final = exponent3_q + 11'(fraction_carry);

    assign overflow = !exponent_final[10] && exponent_final[9:0] >= 10'd255;
    assign underflow = exponent_final[10] || exponent_final == 11'd0;

    always_comb begin
        if (bypass3_q && invalid3_q)
            result = CANONICAL_NAN;
        else if (bypass3_q && infinite3_q)
            result = {bypass_sign3_q, 8'hFF, 23'd0};
        else if (bypass3_q)
            result = {bypass_sign3_q, 31'd0};
        else if (zero3_q)
            result = 32'd0;
        else if (overflow)
            result = {sign3_q, 8'hFF, 23'd0};
        else if (underflow)
            result = {sign3_q, 31'd0};
        else
            result = {sign3_q, exponent_final[7:0], fraction_rounded};
    end

endmodule
