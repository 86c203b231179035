// ----------------------------------------------------------------------------
// lag_multiplier.sv
// Complex lag products for one even and one odd lag
// ----------------------------------------------------------------------------

module lag_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sample_valid,
    input  logic signed [9:0]  current_i,
    input  logic signed [9:0]  current_q,
    input  logic signed [9:0]  even_i,
    input  logic signed [9:0]  even_q,
    input  logic signed [9:0]  odd_i,
    input  logic signed [9:0]  odd_q,
    output logic signed [20:0] product_re,
    output logic signed [20:0] product_im
);

    // Odd lag in the cycle after a new sample
    logic lag_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lag_odd <= 1'b0;
        else
            lag_odd <= sample_valid;
    end

    // Operand registers keep the delay-line fanout and the lag select out of
    // the product path. They load every cycle.
    logic signed [9:0] operand_current_i;
    logic signed [9:0] operand_current_q;
    logic signed [9:0] operand_older_i;
    logic signed [9:0] operand_older_q;

    always_ff @(posedge clk) begin
        operand_current_i <= current_i;
        operand_current_q <= current_q;
        operand_older_i   <= lag_odd ? odd_i : even_i;
        operand_older_q   <= lag_odd ? odd_q : even_q;
    end

    // x[n] times the conjugate of x[n - l]
    logic signed [19:0] ii;
    logic signed [19:0] qq;
    logic signed [19:0] qi;
    logic signed [19:0] iq;

    assign ii = operand_current_i * operand_older_i;
    assign qq = operand_current_q * operand_older_q;
    assign qi = operand_current_q * operand_older_i;
    assign iq = operand_current_i * operand_older_q;

    always_ff @(posedge clk) begin
        product_re <= 21'(ii) + 21'(qq);
        product_im <= 21'(qi) - 21'(iq);
    end

endmodule
