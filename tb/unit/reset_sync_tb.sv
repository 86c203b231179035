// ----------------------------------------------------------------------------
// reset_sync_tb.sv
// Reset synchronizer, synchronizer and clock gate wrappers
// ----------------------------------------------------------------------------

module reset_sync_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int CLOCK_HALF = 4235;

    logic       clk;
    logic       rst_in_n;
    logic       test_mode;
    logic       rst_out_n;
    logic [3:0] sync_d;
    logic [3:0] sync_q;
    logic       gate_enable;
    logic       gate_test;
    logic       gated_clk;
    int         errors;
    int         gated_edges;

    reset_sync dut_reset (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (rst_out_n)
    );

    sync_2ff #(
        .WIDTH       (4),
        .RESET_VALUE (4'b1010)
    ) dut_sync (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (sync_d),
        .q     (sync_q)
    );

    clock_gate dut_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test),
        .gated_clk   (gated_clk)
    );

    initial begin
        clk = 1'b0;
        #3000;
        forever #(CLOCK_HALF) clk = ~clk;
    end

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    task automatic fail(input string message);
        errors++;
        $display("reset_sync_tb: ERROR at %0t: %s", $time, message);
    endtask

    task automatic expect_reset(input logic value, input string step);
        if (rst_out_n !== value) begin
            fail($sformatf("%s: rst_out_n %b, expected %b", step, rst_out_n, value));
        end
    endtask

    initial begin
        errors      = 0;
        gated_edges = 0;
        test_mode   = 1'b0;
        rst_in_n    = 1'b1;
        sync_d      = 4'b0000;
        gate_enable = 1'b0;
        gate_test   = 1'b0;

        // Functional mode: assert at once, release after two edges
        #1000;
        rst_in_n = 1'b0;
        #1;
        expect_reset(1'b0, "assertion");
        if (sync_q !== 4'b1010) begin
            fail($sformatf("sync_2ff reset value %b", sync_q));
        end

        for (int trial = 0; trial < 20; trial++) begin
            @(negedge clk);
            #($urandom_range(100, 2 * CLOCK_HALF - 500));
            rst_in_n = 1'b1;
            @(posedge clk);
            #1;
            expect_reset(1'b0, "first edge after release");
            @(posedge clk);
            #1;
            expect_reset(1'b1, "second edge after release");
            #($urandom_range(100, 4000));
            rst_in_n = 1'b0;
            #1;
            expect_reset(1'b0, "assertion between edges");
        end

        // Short pulse between two edges
        rst_in_n = 1'b1;
        repeat (3) @(posedge clk);
        #1000;
        rst_in_n = 1'b0;
        #500;
        rst_in_n = 1'b1;
        #1;
        expect_reset(1'b0, "after a short pulse");
        @(posedge clk);
        #1;
        expect_reset(1'b0, "first edge after a short pulse");
        @(posedge clk);
        #1;
        expect_reset(1'b1, "second edge after a short pulse");

        // Synchronizer latency
        @(negedge clk);
        if (sync_q !== 4'b0000) begin
            fail($sformatf("sync_2ff holds %b before the latency check", sync_q));
        end
        sync_d = 4'b0101;
        @(posedge clk);
        #1;
        if (sync_q !== 4'b0000) begin
            fail("sync_2ff passed data after one edge");
        end
        @(posedge clk);
        #1;
        if (sync_q !== 4'b0101) begin
            fail("sync_2ff did not pass data after two edges");
        end

        // Test mode: the pin drives the output, whatever the flops hold
        test_mode = 1'b1;
        for (int trial = 0; trial < 20; trial++) begin
            @(negedge clk);
            force dut_reset.stage1_q = $urandom_range(1);
            force dut_reset.stage2_q = $urandom_range(1);
            rst_in_n = $urandom_range(1);
            #1;
            expect_reset(rst_in_n, "test mode");
            @(posedge clk);
            #1;
            expect_reset(rst_in_n, "test mode after an edge");
            release dut_reset.stage1_q;
            release dut_reset.stage2_q;
        end

        // Shifted zero with the pin inactive
        rst_in_n = 1'b1;
        @(negedge clk);
        force dut_reset.stage2_q = 1'b0;
        #1;
        expect_reset(1'b1, "test mode with a zero in the second flop");
        release dut_reset.stage2_q;
        test_mode = 1'b0;

        // Clock gate: off, on, and forced by the test enable
        @(negedge clk);
        gated_edges = 0;
        repeat (5) @(posedge clk);
        #1;
        if (gated_edges != 0) begin
            fail($sformatf("gated clock ran %0d edges while disabled", gated_edges));
        end
        @(negedge clk);
        gate_enable = 1'b1;
        repeat (5) @(posedge clk);
        #1;
        if (gated_edges != 5) begin
            fail($sformatf("gated clock ran %0d edges of 5 while enabled", gated_edges));
        end

        // Enable dropped while the clock is high leaves the pulse whole
        #1000;
        gate_enable = 1'b0;
        #1;
        if (gated_clk !== 1'b1) begin
            fail("gated clock pulse cut short");
        end
        @(negedge clk);
        gated_edges = 0;
        gate_test   = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        if (gated_edges != 4) begin
            fail($sformatf("gated clock ran %0d edges of 4 under test enable", gated_edges));
        end

        if (errors == 0) begin
            $display("reset_sync_tb: PASS");
        end else begin
            $error("reset_sync_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
