// ----------------------------------------------------------------------------
// fused.svh
// Products added to the selected lag's running sum in the multiplier
// ----------------------------------------------------------------------------

    logic signed [24:0] total_re;
    logic signed [24:0] total_im;
    logic signed [24:0] start_even_re;
    logic signed [24:0] start_even_im;
    logic signed [24:0] start_odd_re;
    logic signed [24:0] start_odd_im;

    lag_multiplier u_multiplier (
        .clk           (clk),
        .rst_n         (rst_n),
        .sample_next   (use_sample),
        .current_i     (history_i[0]),
        .current_q     (history_q[0]),
        .even_i        (history_i[2*LANE]),
        .even_q        (history_q[2*LANE]),
        .odd_i         (history_i[2*LANE+1]),
        .odd_q         (history_q[2*LANE+1]),
        .start_even_re (start_even_re),
        .start_even_im (start_even_im),
        .start_odd_re  (start_odd_re),
        .start_odd_im  (start_odd_im),
        .total_re      (total_re),
        .total_im      (total_im)
    );

    gate_accumulator u_accumulator_even (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .tag_load      (tag_load),
        .sample_first  (sample_first),
        .sample_last   (sample_last),
        .product_load  (sample_valid),
        .product_valid (product_even_valid),
        .total_next_re (total_re),
        .total_next_im (total_im),
        .start_re      (start_even_re),
        .start_im      (start_even_im),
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
        .product_load  (product_even_valid),
        .product_valid (product_odd_valid),
        .total_next_re (total_re),
        .total_next_im (total_im),
        .start_re      (start_odd_re),
        .start_im      (start_odd_im),
        .sum_valid     (sum_valid[1]),
        .sum_re        (sum_odd_re),
        .sum_im        (sum_odd_im)
    );
