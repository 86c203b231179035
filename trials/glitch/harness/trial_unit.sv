// ----------------------------------------------------------------------------
// trial_unit.sv
// One lane's multiplier and gate accumulators for power trials
// ----------------------------------------------------------------------------

module trial_unit #(
    parameter int LANE = 1
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    input  logic               smp_valid,
    input  logic               smp_sos,
    input  logic               smp_first,
    input  logic               smp_last,
    input  logic [9:0]         smp_i,
    input  logic [9:0]         smp_q,

    output logic [1:0]         sum_valid,
    output logic signed [19:0] sum_even_re,
    output logic signed [19:0] sum_even_im,
    output logic signed [19:0] sum_odd_re,
    output logic signed [19:0] sum_odd_im
);

    localparam int DEPTH = 2 * LANE + 2;

    // ------------------------------------------------------------------------
    // Port registers and sample rule, as in the front end
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic       port_sos;
    logic       port_first;
    logic       port_last;
    logic [9:0] port_i;
    logic [9:0] port_q;
    logic       taken_last;
    logic       use_sample;
    logic       gated_clk_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_sos   <= 1'b0;
            port_first <= 1'b0;
            port_last  <= 1'b0;
            taken_last <= 1'b0;
        end else begin
            port_valid <= smp_valid;
            port_sos   <= smp_sos;
            port_first <= smp_first;
            port_last  <= smp_last;
            taken_last <= use_sample;
        end
    end

    clock_gate u_gate_port (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_port)
    );

    always_ff @(posedge gated_clk_port) begin
        port_i <= smp_i;
        port_q <= smp_q;
    end

    assign use_sample = port_valid & ~taken_last;

    // ------------------------------------------------------------------------
    // Delay line and sample tags
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][9:0] history_i;
    logic [DEPTH-1:0][9:0] history_q;
    logic                  sample_first;
    logic                  sample_last;
    logic                  gated_clk_sample;

    clock_gate u_gate_sample (
        .clk         (clk),
        .enable      (use_sample),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_sample)
    );

    always_ff @(posedge gated_clk_sample) begin
        history_i[0] <= port_i;
        history_q[0] <= port_q;
        for (int l = 1; l < DEPTH; l++) begin
            history_i[l] <= port_sos ? 10'd0 : history_i[l-1];
            history_q[l] <= port_sos ? 10'd0 : history_q[l-1];
        end
        sample_first <= port_first;
        sample_last  <= port_last;
    end

    logic sample_valid;
    logic product_even_valid;
    logic product_odd_valid;
    logic tag_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid       <= 1'b0;
            product_even_valid <= 1'b0;
            product_odd_valid  <= 1'b0;
        end else begin
            sample_valid       <= use_sample;
            product_even_valid <= sample_valid;
            product_odd_valid  <= product_even_valid;
        end
    end

    assign tag_load = sample_valid;

    // ------------------------------------------------------------------------
    // Unit under trial
    // ------------------------------------------------------------------------

`ifdef TRIAL_WIRING
    `include "trial_wiring.svh"
`else
    logic signed [20:0] product_re;
    logic signed [20:0] product_im;

    lag_multiplier u_multiplier (
        .clk          (clk),
        .sample_valid (sample_valid),
        .current_i    (history_i[0]),
        .current_q    (history_q[0]),
        .even_i       (history_i[2*LANE]),
        .even_q       (history_q[2*LANE]),
        .odd_i        (history_i[2*LANE+1]),
        .odd_q        (history_q[2*LANE+1]),
        .product_re   (product_re),
        .product_im   (product_im)
    );

    gate_accumulator u_accumulator_even (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .tag_load      (tag_load),
        .sample_first  (sample_first),
        .sample_last   (sample_last),
        .product_valid (product_even_valid),
        .product_re    (product_re),
        .product_im    (product_im),
        .sum_valid     (sum_valid[0]),
        .sum_re        (sum_even_re),
        .sum_im        (sum_even_im)
    );

    gate_accumulator u_accumulator_odd (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .tag_load      (tag_load),
        .sample_first  (sample_first),
        .sample_last   (sample_last),
        .product_valid (product_odd_valid),
        .product_re    (product_re),
        .product_im    (product_im),
        .sum_valid     (sum_valid[1]),
        .sum_re        (sum_odd_re),
        .sum_im        (sum_odd_im)
    );
`endif

endmodule
