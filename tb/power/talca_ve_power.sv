// ============================================================================
//  talca_ve_power.sv    Routed netlist under the testbench for power runs
// ============================================================================

`timescale 1ns/1ps

// Input delays in ns, one per clock domain, given with +define+. A run
// with SDF delays the inputs by the midpoint of the clock's network
// latency, so that the registers take each input in the same cycle as in
// a zero-delay run.
`ifndef POWER_CLK_INPUT_DELAY
`define POWER_CLK_INPUT_DELAY 0.0
`endif
`ifndef POWER_PCLK_INPUT_DELAY
`define POWER_PCLK_INPUT_DELAY 0.0
`endif

module talca_ve (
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

    localparam realtime CLK_DELAY  = `POWER_CLK_INPUT_DELAY;
    localparam realtime PCLK_DELAY = `POWER_PCLK_INPUT_DELAY;

    // ------------------------------------------------------------------------
    // Sample bus
    // ------------------------------------------------------------------------

    // With POWER_HOLD_SAMPLE_BUS the bus keeps the last sample between
    // samples, as a down-converter that holds its outputs would. It idles
    // at zero before the first sample, as the testbench starts it.
    logic       bus_sos = 1'b0;
    logic [9:0] bus_i   = '0;
    logic [9:0] bus_q   = '0;

    always @(smp_valid, smp_sos, smp_i, smp_q) begin
`ifdef POWER_HOLD_SAMPLE_BUS
        if (smp_valid === 1'b1) begin
`else
        begin
`endif
            bus_sos = smp_sos;
            bus_i   = smp_i;
            bus_q   = smp_q;
        end
    end

    // ------------------------------------------------------------------------
    // Delayed inputs
    // ------------------------------------------------------------------------

    // Transport delays, so that no input pulse is lost
    logic        rst_n_d, smp_valid_d, smp_sos_d, res_ready_d;
    logic [9:0]  smp_i_d, smp_q_d;
    logic        presetn_d, apb_psel_d, apb_penable_d, apb_pwrite_d;
    logic [11:0] apb_paddr_d;
    logic [31:0] apb_pwdata_d;

    always @(rst_n)     rst_n_d     <= #(CLK_DELAY) rst_n;
    always @(smp_valid) smp_valid_d <= #(CLK_DELAY) smp_valid;
    always @(bus_sos)   smp_sos_d   <= #(CLK_DELAY) bus_sos;
    always @(bus_i)     smp_i_d     <= #(CLK_DELAY) bus_i;
    always @(bus_q)     smp_q_d     <= #(CLK_DELAY) bus_q;
    always @(res_ready) res_ready_d <= #(CLK_DELAY) res_ready;

    always @(presetn)     presetn_d     <= #(PCLK_DELAY) presetn;
    always @(apb_psel)    apb_psel_d    <= #(PCLK_DELAY) apb_psel;
    always @(apb_penable) apb_penable_d <= #(PCLK_DELAY) apb_penable;
    always @(apb_pwrite)  apb_pwrite_d  <= #(PCLK_DELAY) apb_pwrite;
    always @(apb_paddr)   apb_paddr_d   <= #(PCLK_DELAY) apb_paddr;
    always @(apb_pwdata)  apb_pwdata_d  <= #(PCLK_DELAY) apb_pwdata;

    // ------------------------------------------------------------------------
    // Routed netlist
    // ------------------------------------------------------------------------

    talca_ve_layout u_layout (
        .clk         (clk),
        .rst_n       (rst_n_d),
        .pclk        (pclk),
        .presetn     (presetn_d),
        .smp_valid   (smp_valid_d),
        .smp_sos     (smp_sos_d),
        .smp_i       (smp_i_d),
        .smp_q       (smp_q_d),
        .res_valid   (res_valid),
        .res_ready   (res_ready_d),
        .res_data    (res_data),
        .apb_psel    (apb_psel_d),
        .apb_penable (apb_penable_d),
        .apb_pwrite  (apb_pwrite_d),
        .apb_paddr   (apb_paddr_d),
        .apb_pwdata  (apb_pwdata_d),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
