// ----------------------------------------------------------------------------
// result_fifo_tb.sv
// Result FIFO against a queue model
// ----------------------------------------------------------------------------

module result_fifo_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int CLOCK_PERIOD = 8470;
    localparam int CYCLES       = 40000;

    logic        clk;
    logic        rst_n;
    logic        res_push;
    logic [63:0] res_word;
    logic        res_full;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;

    logic [63:0] model [$];
    int          errors;
    int          checks;
    int          push_probability;
    int          ready_probability;
    int          seen_full;
    int          seen_meet;
    int          seen_empty_push;
    int          seen_full_pop;
    int          seen_reset;

    result_fifo dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .res_push  (res_push),
        .res_word  (res_word),
        .res_full  (res_full),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data)
    );

    initial begin
        clk = 1'b0;
        forever #(CLOCK_PERIOD / 2) clk = ~clk;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("result_fifo_tb: ERROR at %0t: %s", $time, message);
        end
    endtask

    // Outputs against the model, just before the edge
    task automatic check_outputs();
        checks++;
        if (res_valid !== (model.size() != 0)) begin
            fail($sformatf("res_valid %b with %0d entries", res_valid, model.size()));
        end
        if (res_full !== (model.size() == 4)) begin
            fail($sformatf("res_full %b with %0d entries", res_full, model.size()));
        end
        if (model.size() != 0 && res_data !== model[0]) begin
            fail($sformatf("res_data %h, expected %h", res_data, model[0]));
        end
    endtask

    // Reset with the outputs watched
    task automatic apply_reset();
        rst_n     = 1'b0;
        res_push  = 1'b0;
        res_ready = 1'b0;
        #1;
        if (res_valid !== 1'b0) begin
            fail("res_valid high during reset");
        end
        repeat (3) @(negedge clk);
        model.delete();
        rst_n = 1'b1;
        @(negedge clk);
        check_outputs();
        seen_reset++;
    endtask

    initial begin
        errors            = 0;
        checks            = 0;
        seen_full         = 0;
        seen_meet         = 0;
        seen_empty_push   = 0;
        seen_full_pop     = 0;
        seen_reset        = 0;
        rst_n             = 1'b0;
        res_push          = 1'b0;
        res_word          = '0;
        res_ready         = 1'b0;
        push_probability  = 50;
        ready_probability = 50;

        repeat (4) @(negedge clk);
        if (res_valid !== 1'b0) begin
            fail("res_valid high during reset");
        end
        rst_n = 1'b1;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            // New traffic mix every 500 cycles
            if (cycle % 500 == 0) begin
                push_probability  = $urandom_range(5, 95);
                ready_probability = $urandom_range(5, 95);
            end

            if (cycle % 9973 == 9000) begin
                apply_reset();
            end

            check_outputs();

            res_push  = !res_full && ($urandom_range(99) < push_probability);
            res_word  = {$urandom, $urandom};
            res_ready = ($urandom_range(99) < ready_probability);

            if (res_full) begin
                seen_full++;
            end
            if (res_push && res_valid && res_ready) begin
                seen_meet++;
            end
            if (res_push && !res_valid) begin
                seen_empty_push++;
            end
            if (res_full && res_ready) begin
                seen_full_pop++;
            end

            // Model update at the coming edge
            @(posedge clk);
            if (res_valid && res_ready) begin
                void'(model.pop_front());
            end
            if (res_push) begin
                model.push_back(res_word);
            end
        end

        if (seen_full == 0 || seen_meet == 0 || seen_empty_push == 0 || seen_full_pop == 0 || seen_reset == 0) begin
            fail($sformatf("cases not reached: full %0d, meet %0d, push when empty %0d, pop when full %0d, reset %0d",
                           seen_full, seen_meet, seen_empty_push, seen_full_pop, seen_reset));
        end

        $display("result_fifo_tb: %0d checks, full %0d, push and pop together %0d, push when empty %0d, pop when full %0d",
                 checks, seen_full, seen_meet, seen_empty_push, seen_full_pop);
        if (errors == 0) begin
            $display("result_fifo_tb: PASS");
        end else begin
            $error("result_fifo_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
