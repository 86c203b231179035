// ----------------------------------------------------------------------------
// fma_fp32_tb.sv
// Multiply-add against reference model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fma_fp32_tb;

    localparam int LATENCY = 3;

    logic        clk;
    logic        rst_n;
    logic        start;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;
    logic        negate_product;
    logic        negate_addend;
    logic [31:0] result;

    fma_fp32 u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .start          (start),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .operand_c      (operand_c),
        .negate_product (negate_product),
        .negate_addend  (negate_addend),
        .result         (result)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Expected results in flight, one per cycle
    logic [31:0] expected_q [LATENCY];
    logic        checked_q [LATENCY];
    logic [31:0] vector_q [LATENCY][3];

    int     vectors;
    int     errors;
    int     handle;
    string  path;

    task automatic check_output();
        if (checked_q[LATENCY - 1]) begin
            vectors++;
            if (result !== expected_q[LATENCY - 1]) begin
                errors++;
                if (errors <= 20)
                    $display("MISMATCH a=%08h b=%08h c=%08h got %08h expected %08h",
                             vector_q[LATENCY - 1][0], vector_q[LATENCY - 1][1],
                             vector_q[LATENCY - 1][2], result, expected_q[LATENCY - 1]);
            end
        end
    endtask

    initial begin
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
        int          np;
        int          nc;
        int          fields;
        logic        more;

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
            checked_q[i] = 1'b0;
        rst_n = 1'b0;
        start = 1'b0;
        operand_a = '0;
        operand_b = '0;
        operand_c = '0;
        negate_product = 1'b0;
        negate_addend = 1'b0;
        repeat (2) @(posedge clk);
        rst_n = 1'b1;

        // One vector per cycle; the operands stand in for the input registers
        more = 1'b1;
        while (more || checked_q[0] || checked_q[1] || checked_q[2]) begin
            @(posedge clk);
            #1;
            check_output();
            for (int i = LATENCY - 1; i > 0; i--) begin
                checked_q[i] = checked_q[i - 1];
                expected_q[i] = expected_q[i - 1];
                vector_q[i] = vector_q[i - 1];
            end
            fields = more ? $fscanf(handle, "%h %h %h %h %h %h\n", a, b, c, np, nc, d) : 0;
            if (fields == 6) begin
                operand_a = a;
                operand_b = b;
                operand_c = c;
                negate_product = np[0];
                negate_addend = nc[0];
                start = 1'b1;
                checked_q[0] = 1'b1;
                expected_q[0] = d;
                vector_q[0][0] = a;
                vector_q[0][1] = b;
                vector_q[0][2] = c;
            end
            else begin
                more = 1'b0;
                start = 1'b0;
                checked_q[0] = 1'b0;
            end
        end
        $fclose(handle);

        if (vectors == 0 || errors != 0) begin
            $display("FAIL fma_fp32: %0d of %0d vectors wrong", errors, vectors);
            $fatal(1);
        end
        $display("PASS fma_fp32: %0d vectors", vectors);
        $finish;
    end

endmodule
