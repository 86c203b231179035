// ----------------------------------------------------------------------------
// gate_accumulator.sv
// Sixteen-sample gate sum of one lag, rounded
// ----------------------------------------------------------------------------

module gate_accumulator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               tag_load,
    input  logic               sample_first,
    input  logic               sample_last,
    input  logic               product_load,
    input  logic               product_valid,
    input  logic signed [20:0] product_re,
    input  logic signed [20:0] product_im,
    output logic               sum_valid,
    output logic signed [19:0] sum_re,
    output logic signed [19:0] sum_im
);

    // Gate position of the product for the finished-sum flag
    logic product_last;

    always_ff @(posedge clk) begin
        if (tag_load)
            product_last <= sample_last;
    end

    // Running sum. The product is added in the cycle that forms it, one
    // cycle ahead of the finished-sum flag, and the total then holds until
    // the next product of this lag, at least two cycles on.
    logic signed [24:0] total_re;
    logic signed [24:0] total_im;
    logic signed [24:0] start_re;
    logic signed [24:0] start_im;
    logic               gated_clk_total;

    // The first product of a gate starts from 16 instead of 0, so that the
    // rounding floor((S + 16) / 32) is a plain cut of the finished sum.
    assign start_re = sample_first ? 25'sd16 : total_re;
    assign start_im = sample_first ? 25'sd16 : total_im;

    clock_gate u_gate_total (
        .clk         (clk),
        .enable      (product_load),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_total)
    );

    // The other lag's product is held off the adder.
    logic signed [20:0] product_open_re;
    logic signed [20:0] product_open_im;

    assign product_open_re = product_re & {21{product_load}};
    assign product_open_im = product_im & {21{product_load}};

    always_ff @(posedge gated_clk_total) begin
        total_re <= start_re + 25'(product_open_re);
        total_im <= start_im + 25'(product_open_im);
    end

    // Finished sum, one cycle after the last product, as in the base
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid & product_last;
    end

    assign sum_re = total_re[24:5];
    assign sum_im = total_im[24:5];

endmodule
