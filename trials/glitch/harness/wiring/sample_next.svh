// ----------------------------------------------------------------------------
// sample_next.svh
// Multiplier with its own lag-select flop
// ----------------------------------------------------------------------------

    logic signed [20:0] product_re;
    logic signed [20:0] product_im;

    lag_multiplier u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_next  (use_sample),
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
