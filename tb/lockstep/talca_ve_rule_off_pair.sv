// ----------------------------------------------------------------------------
// talca_ve_rule_off_pair.sv
// Second low-power revision and its ECO in lockstep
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
    // Second low-power revision
    // ------------------------------------------------------------------------

    // The testbench sees this copy, so its register checks hold.
    talca_ve_lp2 #(
        .LAGS (LAGS)
    ) u_lp2 (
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
    // Second low-power ECO revision
    // ------------------------------------------------------------------------

    logic        eco_res_valid;
    logic [63:0] eco_res_data;
    logic [31:0] eco_apb_prdata;
    logic        eco_apb_pready;
    logic        eco_apb_pslverr;
    logic [7:0]  eco_scan_out;

    talca_ve_lp2_eco #(
        .LAGS (LAGS)
    ) u_lp2_eco (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .smp_valid   (smp_valid),
        .smp_sos     (smp_sos),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .res_valid   (eco_res_valid),
        .res_ready   (res_ready),
        .res_data    (eco_res_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (eco_apb_prdata),
        .apb_pready  (eco_apb_pready),
        .apb_pslverr (eco_apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (eco_scan_out)
    );

    // ------------------------------------------------------------------------
    // CTRL data before the first CTRL write
    // ------------------------------------------------------------------------

    // CTRL.IMPROVE resets to 1 in the ECO and reads 0 in the revision, so
    // CTRL data taken after a core reset and before the first CTRL write
    // differs in bit 1. The bench writes CTRL = 1 before its fits, which
    // turns the rule off, and nothing else may differ. The csr returns the
    // register's old value on a write as well, so the first write's response
    // carries the difference too. apb_prdata loads at the edge that raises
    // apb_pready and holds until the next access completes, so the exception
    // covers that span, for OKAY accesses of CTRL and for bit 1 alone.
    localparam logic [11:2] CTRL_WORD   = 10'h000;
    localparam logic [31:0] IMPROVE_BIT = 32'h0000_0002;

    bit     ctrl_access_now;
    bit     ctrl_written;
    bit     ctrl_write_pending;
    bit     reset_value_held;
    bit     held_from_write;
    longint masked_reads;
    longint masked_writes;
    longint excepted_samples;

    assign ctrl_access_now = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr[11:2] === CTRL_WORD
                          && apb_pslverr === 1'b0;

    // Follows the bus while apb_pready is high and keeps the completed
    // access's state once it falls, also when presetn clears it.
    always @(apb_pready or ctrl_access_now or apb_pwrite) begin
        if (apb_pready === 1'b1) begin
            reset_value_held   = ctrl_access_now && !ctrl_written;
            held_from_write    = apb_pwrite === 1'b1;
            ctrl_write_pending = ctrl_access_now && apb_pwrite === 1'b1;
        end
    end

    // The write counts once its response has gone, so that response is
    // still excepted.
    always @(negedge apb_pready) begin
        if (ctrl_write_pending)
            ctrl_written = 1'b1;
        ctrl_write_pending = 1'b0;
    end

    always @(negedge rst_n) begin
        ctrl_written       = 1'b0;
        ctrl_write_pending = 1'b0;
    end

    // Bit 1 passes when equal, or as 0 in the revision against the reset
    // value 1 in the ECO.
    function automatic bit prdata_equal();
        if (apb_prdata === eco_apb_prdata)
            return 1'b1;
        if (!reset_value_held)
            return 1'b0;
        if ((apb_prdata & ~IMPROVE_BIT) !== (eco_apb_prdata & ~IMPROVE_BIT)
            || apb_prdata[1] !== 1'b0 || eco_apb_prdata[1] !== 1'b1)
            return 1'b0;
        excepted_samples++;
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // CTRL read at the start of each case
    // ------------------------------------------------------------------------

    // The bench reads CTRL nowhere, so nothing else reaches the read side of
    // the exception. With +ctrl_read_first a CTRL read is queued on the
    // bench's own APB master as each case starts to play, after its core
    // reset and ahead of the case's own accesses. The bench expects the
    // revision's reset value 0 there, and the read is harmless to the case,
    // whose accesses may land up to 200 cycles late.
    localparam logic [11:0] CTRL_ADDRESS = 12'h000;

    bit read_ctrl_first;

    initial read_ctrl_first = $test$plusargs("ctrl_read_first");

    always @(posedge talca_ve_tb.playing)
        if (read_ctrl_first)
            talca_ve_tb.apb_push(1'b0, CTRL_ADDRESS, 32'h0000_0000, 1'b1, 1'b1);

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
        core_reset_seen    = 1'b0;
        bridge_reset_seen  = 1'b0;
        clk_cycles         = 0;
        pclk_cycles        = 0;
        mismatches         = 0;
        unknown_samples    = 0;
        ctrl_written       = 1'b0;
        ctrl_write_pending = 1'b0;
        reset_value_held   = 1'b0;
        held_from_write    = 1'b0;
        masked_reads       = 0;
        masked_writes      = 0;
        excepted_samples   = 0;
    end

    always @(negedge rst_n) core_reset_seen = 1'b1;
    always @(negedge presetn) bridge_reset_seen = 1'b1;
    assign armed = core_reset_seen && bridge_reset_seen;

    function automatic void report(input string port, input string edge_name,
                                   input logic [63:0] lp2_value, input logic [63:0] eco_value);
        mismatches++;
        $error("LOCKSTEP MISMATCH %s at %0t (falling %s): second low-power %h, ECO %h",
               port, $realtime, edge_name, lp2_value, eco_value);
    endfunction

    function automatic void compare(input string edge_name);
        if (res_valid !== eco_res_valid)
            report("res_valid", edge_name, 64'(res_valid), 64'(eco_res_valid));
        if (res_data !== eco_res_data)
            report("res_data", edge_name, res_data, eco_res_data);
        if (!prdata_equal())
            report(!reset_value_held ? "apb_prdata"
                   : held_from_write ? "apb_prdata (first CTRL write response)"
                   : "apb_prdata (CTRL read before its first write)",
                   edge_name, 64'(apb_prdata), 64'(eco_apb_prdata));
        if (apb_pready !== eco_apb_pready)
            report("apb_pready", edge_name, 64'(apb_pready), 64'(eco_apb_pready));
        if (apb_pslverr !== eco_apb_pslverr)
            report("apb_pslverr", edge_name, 64'(apb_pslverr), 64'(eco_apb_pslverr));
        if (scan_out !== eco_scan_out)
            report("scan_out", edge_name, 64'(scan_out), 64'(eco_scan_out));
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

    // apb_pready is high in exactly one pclk cycle of an access.
    always @(negedge pclk) begin
        if (armed) begin
            pclk_cycles++;
            if (apb_pready === 1'b1 && reset_value_held) begin
                if (held_from_write)
                    masked_writes++;
                else
                    masked_reads++;
            end
            compare("pclk");
            stop_on_mismatch();
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    final begin
        $display("LOCKSTEP compared %0d clk and %0d pclk cycles, %0d mismatches, %0d samples with unknown bits, %0d CTRL reads and %0d CTRL writes masked, %0d samples excepted",
                 clk_cycles, pclk_cycles, mismatches, unknown_samples, masked_reads, masked_writes,
                 excepted_samples);
        if (mismatches == 0 && clk_cycles > 0 && pclk_cycles > 0)
            $display("LOCKSTEP PASS");
        else
            $display("LOCKSTEP FAIL");
    end

endmodule
