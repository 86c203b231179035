// ----------------------------------------------------------------------------
// lag_multiplier.sv
// Complex lag products added to the running gate sums
// ----------------------------------------------------------------------------

module lag_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_next,
    input  logic signed [9:0]  current_i,
    input  logic signed [9:0]  current_q,
    input  logic signed [9:0]  even_i,
    input  logic signed [9:0]  even_q,
    input  logic signed [9:0]  odd_i,
    input  logic signed [9:0]  odd_q,
    input  logic signed [24:0] start_even_re,
    input  logic signed [24:0] start_even_im,
    input  logic signed [24:0] start_odd_re,
    input  logic signed [24:0] start_odd_im,
    output logic signed [24:0] total_re,
    output logic signed [24:0] total_im
);

    // Own copy of sample_valid for the lag select, so that the select leaves
    // a flop beside the array in step with the delay line
    logic lag_even;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lag_even <= 1'b0;
        else
            lag_even <= sample_next;
    end

    // Even lag with the sample, odd lag in the next cycle and held until the
    // next sample
    logic signed [9:0]  older_i;
    logic signed [9:0]  older_q;
    logic signed [24:0] start_re;
    logic signed [24:0] start_im;

    assign older_i  = lag_even ? even_i : odd_i;
    assign older_q  = lag_even ? even_q : odd_q;
    assign start_re = lag_even ? start_even_re : start_odd_re;
    assign start_im = lag_even ? start_even_im : start_odd_im;

    // x[n] times the conjugate of x[n - l]. The product is kept whole ahead
    // of the one adder that both lags of the lane share.
    logic signed [19:0] ii;
    logic signed [19:0] qq;
    logic signed [19:0] qi;
    logic signed [19:0] iq;

    assign ii = current_i * older_i;
    assign qq = current_q * older_q;
    assign qi = current_q * older_i;
    assign iq = current_i * older_q;

    (* keep *) logic signed [20:0] product_re;
    (* keep *) logic signed [20:0] product_im;

    assign product_re = 21'(ii) + 21'(qq);
    assign product_im = 21'(qi) - 21'(iq);
    assign total_re   = start_re + 25'(product_re);
    assign total_im   = start_im + 25'(product_im);

endmodule
