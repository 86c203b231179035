// ----------------------------------------------------------------------------
// fit_engine.sv
// Levenberg-Marquardt fit engine, one gate at a time
// ----------------------------------------------------------------------------

module fit_engine #(
    parameter int LAGS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,
    input  logic                    fit_start,
    input  logic [9:0]              fit_gates,
    output logic                    fit_busy,
    output logic                    fit_rd_en,
    output logic [3:0]              fit_rd_lag,
    output logic [8:0]              fit_rd_gate,
    input  logic [LAGS/2-1:0][63:0] fit_rd_data,
    output logic                    res_push,
    output logic [63:0]             res_word,
    input  logic                    res_full
);

    localparam int LANES = LAGS / 2;

    localparam logic [3:0] OP_FMA  = 4'd1;
    localparam logic [3:0] OP_CVT  = 4'd3;
    localparam logic [3:0] OP_CMP  = 4'd4;
    localparam logic [3:0] OP_SEL  = 4'd5;
    localparam logic [3:0] OP_SCL  = 4'd6;
    localparam logic [3:0] OP_ISUB = 4'd7;
    localparam logic [3:0] OP_F2I  = 4'd8;
    localparam logic [3:0] OP_GEXP = 4'd9;
    localparam logic [3:0] OP_GMAN = 4'd10;
    localparam logic [3:0] OP_ABS  = 4'd11;
    localparam logic [3:0] OP_CONV = 4'd12;

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic [3:0]   operation;
    logic [43:13] fields;
    logic [4:0]   immediate_low;
    logic         first_cycle;
    logic         flag;
    logic         flag_write;
    logic         flag_value;
    logic         conv_write;
    logic         conv_value;
    logic         write_enable;
    logic [6:0]   write_code;
    logic [31:0]  write_data;

    fit_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .fit_start     (fit_start),
        .fit_gates     (fit_gates),
        .fit_busy      (fit_busy),
        .fit_rd_en     (fit_rd_en),
        .fit_rd_lag    (fit_rd_lag),
        .fit_rd_gate   (fit_rd_gate),
        .res_push      (res_push),
        .res_word      (res_word),
        .res_full      (res_full),
        .operation     (operation),
        .fields        (fields),
        .immediate_low (immediate_low),
        .first_cycle   (first_cycle),
        .flag          (flag),
        .flag_write    (flag_write),
        .flag_value    (flag_value),
        .conv_write    (conv_write),
        .conv_value    (conv_value),
        .write_enable  (write_enable),
        .write_code    (write_code),
        .write_data    (write_data[15:0])
    );

    // Instruction fields
    logic [6:0] field_dst;
    logic [6:0] field_a;
    logic [6:0] field_b;
    logic [6:0] field_c;
    logic       field_np;
    logic       field_nc;
    logic       field_acc;
    logic [4:0] field_imm;

    assign field_dst = fields[43:37];
    assign field_a = fields[36:30];
    assign field_b = fields[29:23];
    assign field_c = fields[22:16];
    assign field_np = fields[15];
    assign field_nc = fields[14];
    assign field_acc = fields[13];
    assign field_imm = immediate_low;

    // Issue decode
    logic issue_fma;
    logic issue_helper;
    logic issue_cmp;
    logic issue_conv;
    logic reads_operands;
    logic decide;

    assign issue_fma = operation == OP_FMA;
    assign issue_cmp = operation == OP_CMP;
    assign issue_conv = operation == OP_CONV;
    assign issue_helper = operation inside {OP_CVT, OP_CMP, OP_SEL, OP_SCL, OP_ISUB, OP_F2I, OP_GEXP, OP_GMAN, OP_ABS};
    assign reads_operands = issue_fma || issue_helper;
    assign decide = first_cycle && field_acc;

    // ========================================================================
    // Register file, damping registers and operands
    // ========================================================================

    logic [31:0] register_a;
    logic [31:0] register_b;
    logic [31:0] register_c;

    fit_regfile u_regfile (
        .clk            (clk),
        .test_mode      (test_mode),
        .write_enable   (write_enable && write_code[6:5] == 2'd0),
        .write_address  (write_code[4:0]),
        .write_data     (write_data),
        .read_address_a (field_a[4:0]),
        .read_address_b (field_b[4:0]),
        .read_address_c (field_c[4:0]),
        .read_data_a    (register_a),
        .read_data_b    (register_b),
        .read_data_c    (register_c)
    );

    logic        accept;
    logic        accept_flag;
    logic [31:0] saved_a;
    logic [31:0] saved_b;
    logic [31:0] saved_w;
    logic [31:0] trial_a;
    logic [31:0] trial_b;
    logic [31:0] trial_w;
    logic [31:0] lambda;
    logic [31:0] saved_cost;
    logic [31:0] trial_cost;

    fit_damping u_damping (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .decide       (decide),
        .write_enable (write_enable),
        .write_code   (write_code),
        .write_data   (write_data),
        .accept       (accept),
        .accept_flag  (accept_flag),
        .saved_a      (saved_a),
        .saved_b      (saved_b),
        .saved_w      (saved_w),
        .trial_a      (trial_a),
        .trial_b      (trial_b),
        .trial_w      (trial_w),
        .lambda       (lambda),
        .saved_cost   (saved_cost),
        .trial_cost   (trial_cost)
    );

    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    fit_operand #(
        .LANES (LANES)
    ) u_operand (
        .clk            (clk),
        .test_mode      (test_mode),
        .load           (reads_operands),
        .code_a         (field_a),
        .code_b         (field_b),
        .code_c         (field_c),
        .decide         (decide),
        .accept         (accept),
        .convert        (operation == OP_CVT),
        .convert_source (field_imm[4:1]),
        .read_words     (fit_rd_data),
        .register_a     (register_a),
        .register_b     (register_b),
        .register_c     (register_c),
        .saved_a        (saved_a),
        .saved_b        (saved_b),
        .saved_w        (saved_w),
        .trial_a        (trial_a),
        .trial_b        (trial_b),
        .trial_w        (trial_w),
        .lambda         (lambda),
        .saved_cost     (saved_cost),
        .trial_cost     (trial_cost),
        .operand_a_q    (operand_a),
        .operand_b_q    (operand_b),
        .operand_c_q    (operand_c)
    );

    // ========================================================================
    // Control pipeline, issue to write-back
    // ========================================================================

    // Stage 0 holds what the execution units need in cycle t + 1
    logic       fma0_q;
    logic       helper0_q;
    logic [3:0] operation0_q;
    logic       negate_product0_q;
    logic       negate_addend0_q;
    logic       halve0_q;
    logic       flag0_q;

    // Write-back control, one entry per cycle from t + 1 to t + 4
    logic [3:0] write_valid_q;
    logic [3:0] from_fma_q;
    logic [3:0] flag_write_q;
    logic [3:0] conv_write_q;
    logic [3:0] conv_value_q;
    logic [6:0] dst_q [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fma0_q <= 1'b0;
            helper0_q <= 1'b0;
            write_valid_q <= 4'd0;
            flag_write_q <= 4'd0;
            conv_write_q <= 4'd0;
        end
        else begin
            fma0_q <= issue_fma;
            helper0_q <= issue_helper;
            write_valid_q <= {write_valid_q[2:0], reads_operands && !issue_cmp};
            flag_write_q <= {flag_write_q[2:0], issue_cmp};
            conv_write_q <= {conv_write_q[2:0], issue_conv};
        end
    end

    always_ff @(posedge clk) begin
        operation0_q <= operation;
        negate_product0_q <= field_np;
        negate_addend0_q <= field_nc;
        halve0_q <= field_imm[0];
        flag0_q <= flag;
        conv_value_q <= {conv_value_q[2:0], flag && (!field_imm[0] || accept_flag)};
    end

    // The write-back code and source are read only with write_valid_q[3],
    // so they shift only while a write is on its way.
    logic write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((reads_operands && !issue_cmp) || (|write_valid_q[2:0])),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        from_fma_q <= {from_fma_q[2:0], issue_fma};
        dst_q[0] <= field_dst;
        dst_q[1] <= dst_q[0];
        dst_q[2] <= dst_q[1];
        dst_q[3] <= dst_q[2];
    end

    // ========================================================================
    // Execution units
    // ========================================================================

    logic [31:0] fma_result;
    logic [31:0] helper_result;
    logic        helper_less;

    fma_fp32 u_fma (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .start          (fma0_q),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .operand_c      (operand_c),
        .negate_product (negate_product0_q),
        .negate_addend  (negate_addend0_q),
        .result         (fma_result)
    );

    fit_convert u_convert (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (helper0_q),
        .operation     (operation0_q),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .halve         (halve0_q),
        .flag_at_issue (flag0_q),
        .result        (helper_result),
        .less          (helper_less)
    );

    // ========================================================================
    // Write-back at the end of t + 4
    // ========================================================================

    assign write_enable = write_valid_q[3];
    assign write_code = dst_q[3];
    assign write_data = from_fma_q[3] ? fma_result : helper_result;

    assign flag_write = flag_write_q[3];
    assign flag_value = helper_less;
    assign conv_write = conv_write_q[3];
    assign conv_value = conv_value_q[3];

endmodule
