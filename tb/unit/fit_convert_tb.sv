// ----------------------------------------------------------------------------
// fit_convert_tb.sv
// Helper operations against reference model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fit_convert_tb;

    localparam int LATENCY = 3;

    logic        clk;
    logic        rst_n;
    logic        start;
    logic [3:0]  operation;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic        halve;
    logic        flag_at_issue;
    logic [31:0] result;
    logic        less;

    fit_convert u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .start         (start),
        .operation     (operation),
        .operand_a     (operand_a),
        .operand_b     (operand_b),
        .halve         (halve),
        .flag_at_issue (flag_at_issue),
        .result        (result),
        .less          (less)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Expected values in flight, one per cycle
    logic        pending_q [LATENCY];
    logic [31:0] result_q [LATENCY];
    logic        less_q [LATENCY];
    logic        check_result_q [LATENCY];
    logic [3:0]  operation_q [LATENCY];
    logic [31:0] a_q [LATENCY];
    logic [31:0] b_q [LATENCY];

    int vectors;
    int errors;

    task automatic check_output();
        int last;
        last = LATENCY - 1;
        if (pending_q[last]) begin
            vectors++;
            if ((check_result_q[last] && result !== result_q[last]) || less !== less_q[last]) begin
                errors++;
                if (errors <= 20)
                    $display("MISMATCH op %0d a=%08h b=%08h got %08h/%0b expected %08h/%0b",
                             operation_q[last], a_q[last], b_q[last], result, less,
                             result_q[last], less_q[last]);
            end
        end
    endtask

    initial begin
        string       path;
        int          handle;
        int          fields;
        logic        more;
        logic [3:0]  op;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] d;
        int          h;
        int          f;
        int          l;
        int          c;

        vectors = 0;
        errors = 0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no +vectors=FILE given");
            $fatal(1);
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end

        for (int i = 0; i < LATENCY; i++)
            pending_q[i] = 1'b0;
        rst_n = 1'b0;
        start = 1'b0;
        operation = '0;
        operand_a = '0;
        operand_b = '0;
        halve = 1'b0;
        flag_at_issue = 1'b0;
        repeat (2) @(posedge clk);
        rst_n = 1'b1;

        more = 1'b1;
        while (more || pending_q[0] || pending_q[1] || pending_q[2]) begin
            @(posedge clk);
            #1;
            check_output();
            for (int i = LATENCY - 1; i > 0; i--) begin
                pending_q[i] = pending_q[i - 1];
                result_q[i] = result_q[i - 1];
                less_q[i] = less_q[i - 1];
                check_result_q[i] = check_result_q[i - 1];
                operation_q[i] = operation_q[i - 1];
                a_q[i] = a_q[i - 1];
                b_q[i] = b_q[i - 1];
            end
            fields = more ? $fscanf(handle, "%h %h %h %h %h %h %h %h\n", op, a, b, h, f, d, l, c) : 0;
            if (fields == 8) begin
                start = 1'b1;
                operation = op;
                operand_a = a;
                operand_b = b;
                halve = h[0];
                flag_at_issue = f[0];
                pending_q[0] = 1'b1;
                result_q[0] = d;
                less_q[0] = l[0];
                check_result_q[0] = c[0];
                operation_q[0] = op;
                a_q[0] = a;
                b_q[0] = b;
            end
            else begin
                more = 1'b0;
                start = 1'b0;
                pending_q[0] = 1'b0;
            end
        end
        $fclose(handle);

        if (vectors == 0 || errors != 0) begin
            $display("FAIL fit_convert: %0d of %0d vectors wrong", errors, vectors);
            $fatal(1);
        end
        $display("PASS fit_convert: %0d vectors", vectors);
        $finish;
    end

endmodule
