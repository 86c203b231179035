// ----------------------------------------------------------------------------
// talca_ve_pair.sv
// Base and low-power revisions in lockstep
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module talca_ve #(
    parameter int LAGS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic        smp_valid,
    input  logic        smp_sos,
    input  logic [9:0]  smp_i,
    input  logic [9:0]  smp_q,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Base revision
    // ------------------------------------------------------------------------

    talca_ve_base #(
        .LAGS (LAGS)
    ) u_base (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_sos     (smp_sos),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Low-power revision
    // ------------------------------------------------------------------------

    logic        lp_res_valid;
    logic [63:0] lp_res_data;
    logic [31:0] lp_apb_prdata;
    logic        lp_apb_pready;
    logic        lp_apb_pslverr;
    logic [7:0]  lp_scan_out;

    talca_ve_lp #(
        .LAGS (LAGS)
    ) u_lp (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_sos     (smp_sos),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .res_valid   (lp_res_valid),
        .res_ready   (res_ready),
        .res_data    (lp_res_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (lp_apb_prdata),
        .apb_pready  (lp_apb_pready),
        .apb_pslverr (lp_apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (lp_scan_out)
    );

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // The simulation runs in four states, so both copies start with every
    // register and memory word unknown, which is the same start for the two.
    // Comparison begins once rst_n and presetn have each been asserted and
    // goes on through every later reset pulse. Unknown bits count as values:
    // an X in one copy against a 0 or 1 in the other is a mismatch, and X
    // against X passes. Samples of the latter kind are counted.

    bit          core_reset_seen;
    bit          bridge_reset_seen;
    bit          armed;
    longint      clk_cycles;
    longint      pclk_cycles;
    int unsigned mismatches;
    longint      unknown_samples;

    initial begin
        core_reset_seen   = 1'b0;
        bridge_reset_seen = 1'b0;
        clk_cycles        = 0;
        pclk_cycles       = 0;
        mismatches        = 0;
        unknown_samples   = 0;
    end

    always @(negedge rst_n) core_reset_seen = 1'b1;
    always @(negedge presetn) bridge_reset_seen = 1'b1;
    assign armed = core_reset_seen && bridge_reset_seen;

    function automatic void report(input string port, input string edge_name,
                                   input logic [63:0] base_value, input logic [63:0] lp_value);
        mismatches++;
        $error("LOCKSTEP MISMATCH %s at %0t (falling %s): base %h, low-power %h",
               port, $realtime, edge_name, base_value, lp_value);
    endfunction

    function automatic void compare(input string edge_name);
        if (res_valid !== lp_res_valid)
            report("res_valid", edge_name, 64'(res_valid), 64'(lp_res_valid));
        if (res_data !== lp_res_data)
            report("res_data", edge_name, res_data, lp_res_data);
        if (apb_prdata !== lp_apb_prdata)
            report("apb_prdata", edge_name, 64'(apb_prdata), 64'(lp_apb_prdata));
        if (apb_pready !== lp_apb_pready)
            report("apb_pready", edge_name, 64'(apb_pready), 64'(lp_apb_pready));
        if (apb_pslverr !== lp_apb_pslverr)
            report("apb_pslverr", edge_name, 64'(apb_pslverr), 64'(lp_apb_pslverr));
        if (scan_out !== lp_scan_out)
            report("scan_out", edge_name, 64'(scan_out), 64'(lp_scan_out));
        if ($isunknown({res_valid, res_data, apb_prdata, apb_pready, apb_pslverr, scan_out}))
            unknown_samples++;
    endfunction

    // The first difference ends the run, so that the log shows it and no
    // knock-on mismatches behind it.
    task automatic stop_on_mismatch();
        if (mismatches != 0) begin
            $display("LOCKSTEP FAIL: %0d port mismatches after %0d clk and %0d pclk cycles",
                     mismatches, clk_cycles, pclk_cycles);
            $finish;
        end
    endtask

    always @(negedge clk) begin
        if (armed) begin
            clk_cycles++;
            compare("clk");
            stop_on_mismatch();
        end
    end

    always @(negedge pclk) begin
        if (armed) begin
            pclk_cycles++;
            compare("pclk");
            stop_on_mismatch();
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        $display("LOCKSTEP compared %0d clk and %0d pclk cycles, %0d mismatches, %0d samples with unknown bits",
                 clk_cycles, pclk_cycles, mismatches, unknown_samples);
        if (mismatches == 0 && clk_cycles > 0 && pclk_cycles > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
