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
    output logic [24:0]        sum_re,
    output logic [24:0]        carry_re,
    output logic [24:0]        sum_im,
    output logic [24:0]        carry_im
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

    logic [9:0] older_i;
    logic [9:0] older_q;

    assign older_i = lag_even ? even_i : odd_i;
    assign older_q = lag_even ? even_q : odd_q;

    // Partial products in Baugh-Wooley form: a bit of negative weight enters
    // inverted, and the sum of its -2^p terms enters as one constant row.
    function automatic logic [24:0] product_row(input logic [9:0] x, input logic [9:0] y, input int j,
                                                input logic negate);
        product_row = '0;
        for (int i = 0; i < 10; i++) begin
            if (((i == 9) != (j == 9)) != negate)
                product_row[i+j] = ~(x[i] & y[j]);
            else
                product_row[i+j] = x[i] & y[j];
        end
    endfunction

    function automatic logic [24:0] correction(input logic negate_second);
        correction = '0;
        for (int i = 0; i < 10; i++) begin
            for (int j = 0; j < 10; j++) begin
                if ((i == 9) != (j == 9))
                    correction = correction - (25'd1 << (i + j));
                if (((i == 9) != (j == 9)) != negate_second)
                    correction = correction - (25'd1 << (i + j));
            end
        end
    endfunction

    // Real part ii + qq, imaginary part qi - iq, rows of the two products
    // interleaved so that each compressor takes rows of near weight
    logic [20:0][24:0] rows_re;
    logic [20:0][24:0] rows_im;

    always_comb begin
        for (int j = 0; j < 10; j++) begin
            rows_re[2*j]   = product_row(current_i, older_i, j, 1'b0);
            rows_re[2*j+1] = product_row(current_q, older_q, j, 1'b0);
            rows_im[2*j]   = product_row(current_q, older_i, j, 1'b0);
            rows_im[2*j+1] = product_row(current_i, older_q, j, 1'b1);
        end
        rows_re[20] = correction(1'b0);
        rows_im[20] = correction(1'b1);
    end

    // The sums leave in carry-save form, modulo 2^25 as in the accumulators,
    // and meet their only carry-propagate adder there.
    carry_save_tree #(.WIDTH(25)) u_tree_re (
        .rows  (rows_re),
        .sum   (sum_re),
        .carry (carry_re)
    );

    carry_save_tree #(.WIDTH(25)) u_tree_im (
        .rows  (rows_im),
        .sum   (sum_im),
        .carry (carry_im)
    );

endmodule
