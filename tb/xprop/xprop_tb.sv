// ----------------------------------------------------------------------------
// xprop_tb.sv
// Control outputs known from reset on
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module xprop_tb;

    localparam real CLK_PERIOD   = 8.47;
    localparam real PCLK_PERIOD  = 20.0;
    localparam real RESET_START  = 5.0;
    localparam real RESET_LENGTH = 60.0;
    localparam real SAMPLE_DELAY = 0.5;
    localparam int  RUN_CYCLES   = 400;
    localparam int  APB_START    = 100;
    localparam int  APB_TIMEOUT  = 100;

    localparam logic [11:0] ADDR_GATES = 12'h004;
    localparam logic [11:0] ADDR_ID    = 12'h020;

    logic        clk;
    logic        pclk;
    logic        rst_n;
    logic        presetn;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        res_valid;
    logic [63:0] res_data;
    logic [7:0]  scan_out;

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
        .res_ready   (1'b1),
        .res_data    (res_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // Clocks
    initial begin
        clk  = 1'b0;
        pclk = 1'b0;
    end

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;

    // Both resets at their minimum length
    initial begin
        rst_n   = 1'b1;
        presetn = 1'b1;
        #(RESET_START);
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(RESET_LENGTH);
        rst_n   = 1'b1;
        presetn = 1'b1;
    end

    // Checks from the first edge of each domain after its reset has acted
    int clk_samples;
    int pclk_samples;
    int unknowns;

    initial begin
        clk_samples  = 0;
        pclk_samples = 0;
        unknowns     = 0;
    end

    always @(posedge clk) begin
        if ($realtime > RESET_START) begin
            #(SAMPLE_DELAY);
            clk_samples++;
            // scan_out shows the last flop of a chain, whose value is
            // defined only in shift mode, so it is not held to this check.
            if ($isunknown(res_valid)) begin
                if (unknowns < 10)
                    $display("%0.2f ns clk: res_valid %b", $realtime, res_valid);
                unknowns++;
            end
        end
    end

    always @(posedge pclk) begin
        if ($realtime > RESET_START) begin
            #(SAMPLE_DELAY);
            pclk_samples++;
            if ($isunknown({apb_pready, apb_pslverr})) begin
                if (unknowns < 10)
                    $display("%0.2f ns pclk: apb_pready %b, apb_pslverr %b",
                             $realtime, apb_pready, apb_pslverr);
                unknowns++;
            end
        end
    end

    // One APB access, setup then access phase
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
        int waited;
        @(posedge pclk);
        #1;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
        if (apb_pready !== 1'b1)
            $error("XPROP FAIL: APB access to 0x%03h got no pready", addr);
        $display("%0.2f ns APB %s 0x%03h: prdata %h, pslverr %b", $realtime, write ? "write" : "read",
                 addr, apb_prdata, apb_pslverr);
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    initial begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        repeat (APB_START) @(posedge clk);
        apb_access(1'b0, ADDR_ID, 32'd0);
        apb_access(1'b1, ADDR_GATES, 32'h0000_00FF);
        apb_access(1'b0, ADDR_GATES, 32'd0);
    end

    // Verdict
    initial begin
        repeat (RUN_CYCLES) @(posedge clk);
        #1;
        $display("checked %0d clk and %0d pclk edges, %0d with an unknown control output",
                 clk_samples, pclk_samples, unknowns);
        $display("at the end: res_valid %b, apb_pready %b, apb_pslverr %b, scan_out %b",
                 res_valid, apb_pready, apb_pslverr, scan_out);
        if (unknowns != 0 || clk_samples == 0 || pclk_samples == 0)
            $error("XPROP FAIL: %0d unknowns", unknowns);
        else
            $display("XPROP PASS");
        $finish;
    end

endmodule
