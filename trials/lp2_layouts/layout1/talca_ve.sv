// ----------------------------------------------------------------------------
// talca_ve.sv
// Talca-VE wind-velocity estimator, top level
// ----------------------------------------------------------------------------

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

    localparam int LANES = LAGS / 2;

    // Scan chains are stitched after synthesis, so scan_in and scan_en stay
    // unread here and scan_out is tied low until then.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    logic core_rst_n;

    reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        cfg_enable;
    logic [7:0]  cfg_gates_m1;
    logic [11:0] cfg_batch_m1;
    logic        early_pulse;
    logic        overrun_pulse;
    logic        dropped_pulse;
    logic        batch_pulse;
    logic        batch_open;
    logic        fit_set;
    logic        fit_busy;

    logic        request;
    logic [9:0]  request_addr;
    logic        request_write;
    logic [11:0] request_wdata;
    logic        acknowledge;
    logic [31:0] acknowledge_rdata;
    logic        acknowledge_error;

    // The bridge senses the core reset pin itself, so that a pulse shorter
    // than a pclk period still fails the access in progress. No register
    // field lies above bit 11, so higher write data bits are not taken.
    apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .presetn     (presetn),
        .core_rst_n  (rst_n),
        .test_mode   (test_mode),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr[11:2]),
        .apb_pwdata  (apb_pwdata[11:0]),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .req         (request),
        .req_addr    (request_addr),
        .req_write   (request_write),
        .req_wdata   (request_wdata),
        .ack         (acknowledge),
        .ack_rdata   (acknowledge_rdata),
        .ack_error   (acknowledge_error)
    );

    csr #(
        .LAGS (LAGS)
    ) u_csr (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .req           (request),
        .req_addr      (request_addr),
        .req_write     (request_write),
        .req_wdata     (request_wdata),
        .ack           (acknowledge),
        .ack_rdata     (acknowledge_rdata),
        .ack_error     (acknowledge_error),
        .cfg_enable    (cfg_enable),
        .cfg_gates_m1  (cfg_gates_m1),
        .cfg_batch_m1  (cfg_batch_m1),
        .early_pulse   (early_pulse),
        .overrun_pulse (overrun_pulse),
        .dropped_pulse (dropped_pulse),
        .batch_pulse   (batch_pulse),
        .batch_open    (batch_open),
        .fit_set       (fit_set),
        .fit_busy      (fit_busy)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    logic [LAGS-1:0][9:0] history_i;
    logic [LAGS-1:0][9:0] history_q;
    logic                 sample_next;
    logic                 sample_valid;
    logic                 sample_first;
    logic                 sample_last;
    logic                 tag_load;
    logic                 product_even_valid;
    logic                 product_odd_valid;
    logic [7:0]           lane_gate;
    logic                 lane_write_only;
    logic                 fit_start;
    logic [8:0]           fit_gates;

    sample_frontend #(
        .LAGS (LAGS)
    ) u_frontend (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .smp_valid          (smp_valid),
        .smp_sos            (smp_sos),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .cfg_enable         (cfg_enable),
        .cfg_gates_m1       (cfg_gates_m1),
        .cfg_batch_m1       (cfg_batch_m1),
        .early_pulse        (early_pulse),
        .overrun_pulse      (overrun_pulse),
        .dropped_pulse      (dropped_pulse),
        .batch_pulse        (batch_pulse),
        .batch_open         (batch_open),
        .fit_set            (fit_set),
        .history_i          (history_i),
        .history_q          (history_q),
        .sample_next        (sample_next),
        .sample_valid       (sample_valid),
        .sample_first       (sample_first),
        .sample_last        (sample_last),
        .tag_load           (tag_load),
        .product_even_valid (product_even_valid),
        .product_odd_valid  (product_odd_valid),
        .lane_gate          (lane_gate),
        .lane_write_only    (lane_write_only),
        .fit_busy           (fit_busy),
        .fit_start          (fit_start),
        .fit_gates          (fit_gates)
    );

    // ------------------------------------------------------------------------
    // Lag products and gate sums
    // ------------------------------------------------------------------------

    logic [LAGS-1:0][24:0] product_sum_re;
    logic [LAGS-1:0][24:0] product_carry_re;
    logic [LAGS-1:0][24:0] product_sum_im;
    logic [LAGS-1:0][24:0] product_carry_im;
    logic [LAGS-1:0]       sum_valid;
    logic [LAGS-1:0][19:0] sum_re;
    logic [LAGS-1:0][19:0] sum_im;

    for (genvar k = 0; k < LANES; k++) begin : g_multiplier
        logic [24:0] sum_part_re;
        logic [24:0] carry_part_re;
        logic [24:0] sum_part_im;
        logic [24:0] carry_part_im;

        lag_multiplier u_multiplier (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .sample_next  (sample_next),
            .current_i    (history_i[0]),
            .current_q    (history_q[0]),
            .even_i       (history_i[2*k]),
            .even_q       (history_q[2*k]),
            .odd_i        (history_i[2*k+1]),
            .odd_q        (history_q[2*k+1]),
            .sum_re       (sum_part_re),
            .carry_re     (carry_part_re),
            .sum_im       (sum_part_im),
            .carry_im     (carry_part_im)
        );

        // The products leave in carry-save form. The even lag's forms with
        // the sample, the odd lag's one cycle later, and each accumulator
        // adds it in that cycle.
        assign product_sum_re[2*k]     = sum_part_re;
        assign product_carry_re[2*k]   = carry_part_re;
        assign product_sum_im[2*k]     = sum_part_im;
        assign product_carry_im[2*k]   = carry_part_im;
        assign product_sum_re[2*k+1]   = sum_part_re;
        assign product_carry_re[2*k+1] = carry_part_re;
        assign product_sum_im[2*k+1]   = sum_part_im;
        assign product_carry_im[2*k+1] = carry_part_im;
    end

    for (genvar l = 0; l < LAGS; l++) begin : g_accumulator
        gate_accumulator u_accumulator (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .test_mode        (test_mode),
            .tag_load         (tag_load),
            .sample_first     (sample_first),
            .sample_last      (sample_last),
            .product_load     (l % 2 == 1 ? product_even_valid : sample_valid),
            .product_valid    (l % 2 == 1 ? product_odd_valid : product_even_valid),
            .product_sum_re   (product_sum_re[l]),
            .product_carry_re (product_carry_re[l]),
            .product_sum_im   (product_sum_im[l]),
            .product_carry_im (product_carry_im[l]),
            .sum_valid        (sum_valid[l]),
            .sum_re           (sum_re[l]),
            .sum_im           (sum_im[l])
        );
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic                   fit_rd_en;
    logic [3:0]             fit_rd_lag;
    logic [7:0]             fit_rd_gate;
    logic [LANES-1:0][63:0] fit_rd_data;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        lane #(
            .INDEX (k)
        ) u_lane (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .test_mode      (test_mode),
            .fit_set        (fit_set),
            .sum_even_valid (sum_valid[2*k]),
            .sum_odd_valid  (sum_valid[2*k+1]),
            .sum_even_re    (sum_re[2*k]),
            .sum_even_im    (sum_im[2*k]),
            .sum_odd_re     (sum_re[2*k+1]),
            .sum_odd_im     (sum_im[2*k+1]),
            .gate           (lane_gate),
            .write_only     (lane_write_only),
            .fit_rd_en      (fit_rd_en),
            .fit_rd_lag     (fit_rd_lag),
            .fit_rd_gate    (fit_rd_gate),
            .fit_rd_data    (fit_rd_data[k])
        );
    end

    // ------------------------------------------------------------------------
    // Fit engine and results
    // ------------------------------------------------------------------------

    logic        res_push;
    logic [63:0] res_word;
    logic        res_full;

    fit_engine #(
        .LAGS (LAGS)
    ) u_fit_engine (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .fit_start   (fit_start),
        .fit_gates   (fit_gates),
        .fit_busy    (fit_busy),
        .fit_rd_en   (fit_rd_en),
        .fit_rd_lag  (fit_rd_lag),
        .fit_rd_gate (fit_rd_gate),
        .fit_rd_data (fit_rd_data),
        .res_push    (res_push),
        .res_word    (res_word),
        .res_full    (res_full)
    );

    result_fifo u_result_fifo (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .res_push  (res_push),
        .res_word  (res_word),
        .res_full  (res_full),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data)
    );

endmodule
