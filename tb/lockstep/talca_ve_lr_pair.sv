// ----------------------------------------------------------------------------
// talca_ve_lr_pair.sv
// Low-power revision and long-range derivative in lockstep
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
    // Low-power revision
    // ------------------------------------------------------------------------

    // The testbench sees this copy, so its ID checks hold.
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
    // Long-range derivative
    // ------------------------------------------------------------------------

    logic        lr_res_valid;
    logic [63:0] lr_res_data;
    logic [31:0] lr_apb_prdata;
    logic        lr_apb_pready;
    logic        lr_apb_pslverr;
    logic [7:0]  lr_scan_out;

    talca_ve_lr #(
        .LAGS (LAGS)
    ) u_lr (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_sos     (smp_sos),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .res_valid   (lr_res_valid),
        .res_ready   (res_ready),
        .res_data    (lr_res_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (lr_apb_prdata),
        .apb_pready  (lr_apb_pready),
        .apb_pslverr (lr_apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (lr_scan_out)
    );

    // ------------------------------------------------------------------------
    // ID read data
    // ------------------------------------------------------------------------

    // The two copies differ only in the ID value, 0x5456_0008 against
    // 0x5456_0108. apb_prdata takes a read's data at the edge that raises
    // apb_pready and holds it until the next access completes, so the
    // exception covers that whole span, for an OKAY read of ID and for bit 8
    // alone. A failed read returns 0 from both and is compared in full.
    localparam logic [11:2] ID_WORD       = 10'h008;
    localparam logic [31:0] ID_DIFFERENCE = 32'h0000_0100;

    bit     id_read_now;
    bit     id_data_held;
    longint id_reads;

    assign id_read_now = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0
                      && apb_paddr[11:2] === ID_WORD && apb_pslverr === 1'b0;

    // Follows the bus while apb_pready is high and keeps the completed
    // access's value once it falls, also when presetn clears it.
    always @(apb_pready or id_read_now) begin
        if (apb_pready === 1'b1)
            id_data_held = id_read_now;
    end

    function automatic bit prdata_equal();
        if (!id_data_held)
            return apb_prdata === lr_apb_prdata;
        return (apb_prdata & ~ID_DIFFERENCE) === (lr_apb_prdata & ~ID_DIFFERENCE)
            && (apb_prdata & ID_DIFFERENCE) === 32'd0
            && (lr_apb_prdata & ID_DIFFERENCE) === ID_DIFFERENCE;
    endfunction

    // ------------------------------------------------------------------------
    // Result data before the first result
    // ------------------------------------------------------------------------

    // res_data is undefined from power-up to the first result. The result
    // queue loads its entries under unknown clock enables before the first
    // reset, from a result word whose bit 61 is a constant 0 in the
    // low-power revision and the unknown gate bit 8 in the derivative. Until
    // res_valid first rises, that bit may therefore read 0 against X.
    bit     result_seen;
    longint early_samples;

    function automatic bit result_equal();
        if (res_data === lr_res_data)
            return 1'b1;
        if (result_seen)
            return 1'b0;
        early_samples++;
        return {res_data[63:62], res_data[60:0]} === {lr_res_data[63:62], lr_res_data[60:0]}
            && res_data[61] === 1'b0 && lr_res_data[61] === 1'bx;
    endfunction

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
        id_data_held      = 1'b0;
        id_reads          = 0;
        result_seen       = 1'b0;
        early_samples     = 0;
    end

    always @(negedge rst_n) core_reset_seen = 1'b1;
    always @(negedge presetn) bridge_reset_seen = 1'b1;
    assign armed = core_reset_seen && bridge_reset_seen;

    function automatic void report(input string port, input string edge_name,
                                   input logic [63:0] lp_value, input logic [63:0] lr_value);
        mismatches++;
        $error("LOCKSTEP MISMATCH %s at %0t (falling %s): low-power %h, long-range %h",
               port, $realtime, edge_name, lp_value, lr_value);
    endfunction

    function automatic void compare(input string edge_name);
        if (res_valid !== lr_res_valid)
            report("res_valid", edge_name, 64'(res_valid), 64'(lr_res_valid));
        if (res_valid === 1'b1)
            result_seen = 1'b1;
        if (!result_equal())
            report("res_data", edge_name, res_data, lr_res_data);
        if (!prdata_equal())
            report(id_data_held ? "apb_prdata (ID read)" : "apb_prdata", edge_name,
                   64'(apb_prdata), 64'(lr_apb_prdata));
        if (apb_pready !== lr_apb_pready)
            report("apb_pready", edge_name, 64'(apb_pready), 64'(lr_apb_pready));
        if (apb_pslverr !== lr_apb_pslverr)
            report("apb_pslverr", edge_name, 64'(apb_pslverr), 64'(lr_apb_pslverr));
        if (scan_out !== lr_scan_out)
            report("scan_out", edge_name, 64'(scan_out), 64'(lr_scan_out));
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
            if (apb_pready === 1'b1 && id_read_now)
                id_reads++;
            compare("pclk");
            stop_on_mismatch();
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        $display("LOCKSTEP compared %0d clk and %0d pclk cycles, %0d mismatches, %0d samples with unknown bits, %0d early result samples and %0d ID reads excepted",
                 clk_cycles, pclk_cycles, mismatches, unknown_samples, early_samples, id_reads);
        if (mismatches == 0 && clk_cycles > 0 && pclk_cycles > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
