// ----------------------------------------------------------------------------
// trial_tb.sv
// Sample stream into the trial unit, gate sums out
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module trial_tb;

    localparam realtime PERIOD      = 8.47;
    localparam realtime INPUT_DELAY = 2.0;
    localparam int      MAX_CYCLES  = 100000;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               smp_valid = 1'b0;
    logic               smp_sos = 1'b0;
    logic               smp_first = 1'b0;
    logic               smp_last = 1'b0;
    logic [9:0]         smp_i = '0;
    logic [9:0]         smp_q = '0;
    logic [1:0]         sum_valid;
    logic signed [19:0] sum_even_re;
    logic signed [19:0] sum_even_im;
    logic signed [19:0] sum_odd_re;
    logic signed [19:0] sum_odd_im;

    trial_unit dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .smp_valid   (smp_valid),
        .smp_sos     (smp_sos),
        .smp_first   (smp_first),
        .smp_last    (smp_last),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .sum_valid   (sum_valid),
        .sum_even_re (sum_even_re),
        .sum_even_im (sum_even_im),
        .sum_odd_re  (sum_odd_re),
        .sum_odd_im  (sum_odd_im)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Stimulus
    logic [23:0] words [MAX_CYCLES];
    string       stim_path;
    string       sums_path;
    int          cycles;
    int          sums_file;
    int          gate_count [2];
    int          errors;

    initial begin
        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("sums=%s", sums_path)
                || !$value$plusargs("cycles=%d", cycles))
            $fatal(1, "needs +stim=, +sums= and +cycles=");
        $readmemh(stim_path, words);
        sums_file = $fopen(sums_path, "w");
        if (sums_file == 0)
            $fatal(1, "cannot write %s", sums_path);

        repeat (3) @(posedge clk);
        #(INPUT_DELAY) rst_n = 1'b1;
        repeat (2) @(posedge clk);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(INPUT_DELAY);
            if ($isunknown(words[cycle]))
                $fatal(1, "stimulus word %0d is unknown", cycle);
            {smp_valid, smp_sos, smp_first, smp_last, smp_i, smp_q} = words[cycle];
            @(posedge clk);
        end
        repeat (8) @(posedge clk);

        $fclose(sums_file);
        $display("TRIAL sums even %0d odd %0d errors %0d", gate_count[0], gate_count[1], errors);
        if (errors != 0)
            $error("trial bench saw %0d unknown outputs", errors);
        $finish;
    end

    // Gate sums, read mid-cycle
    always @(negedge clk) begin
        if (rst_n) begin
            for (int parity = 0; parity < 2; parity++) begin
                if ($isunknown(sum_valid[parity])) begin
                    errors++;
                end else if (sum_valid[parity]) begin
                    if (parity == 0) begin
                        if ($isunknown({sum_even_re, sum_even_im}))
                            errors++;
                        $fdisplay(sums_file, "0 %0d %0d %0d", gate_count[0], sum_even_re, sum_even_im);
                    end else begin
                        if ($isunknown({sum_odd_re, sum_odd_im}))
                            errors++;
                        $fdisplay(sums_file, "1 %0d %0d %0d", gate_count[1], sum_odd_re, sum_odd_im);
                    end
                    gate_count[parity]++;
                end
            end
        end
    end

endmodule
