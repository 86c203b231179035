// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    // Chain lengths and clocks, written from the chain list
    `include "scan_chains.svh"

    localparam real SHIFT_PERIOD = 40.0;
    localparam int  PATTERN_LENGTH = 2 * LONGEST_CHAIN + 8;
    localparam int  SHIFT_CYCLES = LONGEST_CHAIN + PATTERN_LENGTH;

    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    logic        res_valid;
    logic [63:0] res_data;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    talca_ve dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (1'b0),
        .smp_sos     (1'b0),
        .smp_i       (10'd0),
        .smp_q       (10'd0),
        .res_valid   (res_valid),
        .res_ready   (1'b0),
        .res_data    (res_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Shift mode. The scan inputs start unknown, so the first known bit at a
    // scan output marks the chain's length.
    initial begin
        rst_n     = 1'b1;
        presetn   = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 'x;
        clk       = 1'b0;
        pclk      = 1'b0;
    end

    // pclk runs a quarter period behind clk and skips one pulse halfway,
    // so a chain that the list puts on the wrong clock loses its alignment.
    always #(SHIFT_PERIOD / 2) clk = ~clk;

    initial begin
        #(SHIFT_PERIOD / 4);
        for (int cycle = 0; ; cycle++) begin
            if (cycle == SHIFT_CYCLES / 2)
                #(SHIFT_PERIOD);
            #(SHIFT_PERIOD / 2) pclk = 1'b1;
            #(SHIFT_PERIOD / 2) pclk = 1'b0;
        end
    end

    // Per-chain shift and compare
    logic [CHAIN_COUNT-1:0] chain_done;
    int                     chain_errors [CHAIN_COUNT];

    for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
        wire shift_clock = CHAIN_ON_PCLK[chain] ? pclk : clk;
        bit  pattern [PATTERN_LENGTH];
        int  seen_length;
        int  zeros;
        int  ones;

        initial begin
            chain_done[chain]   = 1'b0;
            chain_errors[chain] = 0;
            seen_length         = -1;
            zeros               = 0;
            ones                = 0;

            // A fixed 0110 head, then random bits
            foreach (pattern[bit_index]) begin
                if (bit_index < 4)
                    pattern[bit_index] = (bit_index == 1 || bit_index == 2);
                else
                    pattern[bit_index] = $urandom_range(0, 1);
            end

            // Sample before each rising edge, then drive the next bit
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                @(negedge shift_clock);

                if (seen_length < 0 && !$isunknown(scan_out[chain]))
                    seen_length = cycle;

                if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + PATTERN_LENGTH) begin
                    automatic bit expected = pattern[cycle - CHAIN_LENGTH[chain]];
                    if (scan_out[chain] !== expected) begin
                        if (chain_errors[chain] < 5)
                            $display("chain %0d cycle %0d: scan_out %b, shifted in %b",
                                     chain, cycle, scan_out[chain], expected);
                        chain_errors[chain]++;
                    end else if (expected) begin
                        ones++;
                    end else begin
                        zeros++;
                    end
                end

                scan_in[chain] = (cycle < PATTERN_LENGTH) ? pattern[cycle] : 1'b0;
            end

            if (seen_length != CHAIN_LENGTH[chain]) begin
                $display("chain %0d: length seen %0d, listed %0d", chain, seen_length, CHAIN_LENGTH[chain]);
                chain_errors[chain]++;
            end
            $display("chain %0d: %0d flops on %s, length seen %0d, %0d zeros and %0d ones out, %0d errors",
                     chain, CHAIN_LENGTH[chain], CHAIN_ON_PCLK[chain] ? "pclk" : "clk",
                     seen_length, zeros, ones, chain_errors[chain]);
            chain_done[chain] = 1'b1;
        end
    end

    // Verdict
    initial begin
        int total;
        wait (&chain_done);
        total = 0;
        foreach (chain_errors[chain])
            total += chain_errors[chain];
        if (total != 0)
            $error("SCAN SHIFT FAIL: %0d errors", total);
        else
            $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
        $finish;
    end

    // Watchdog
    initial begin
        #(SHIFT_PERIOD * (SHIFT_CYCLES + 100));
        $error("SCAN SHIFT FAIL: watchdog");
        $finish;
    end

endmodule
