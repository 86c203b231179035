// ----------------------------------------------------------------------------
// lag_multiplier.sv
// Complex lag products for one even and one odd lag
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
    output logic signed [20:0] product_re,
    output logic signed [20:0] product_im
);

    // Own copy of sample_valid for the lag select, so that the select leaves
    // a flop beside the array in step with the delay line.
    logic lag_even;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lag_even <= 1'b0;
        else
            lag_even <= sample_next;
    end

    logic signed [9:0] operand_older_i;
    logic signed [9:0] operand_older_q;

    assign operand_older_i = lag_even ? even_i : odd_i;
    assign operand_older_q = lag_even ? even_q : odd_q;

    // x[n] times the conjugate of x[n - l]
    logic signed [19:0] ii;
    logic signed [19:0] qq;
    logic signed [19:0] qi;
    logic signed [19:0] iq;

    assign ii = current_i * operand_older_i;
    assign qq = current_q * operand_older_q;
    assign qi = current_q * operand_older_i;
    assign iq = current_i * operand_older_q;

    // No product register: the accumulators add the products in the cycle
    // that forms them.
    assign product_re = 21'(ii) + 21'(qq);
    assign product_im = 21'(qi) - 21'(iq);

endmodule
