// ----------------------------------------------------------------------------
// carry_save.svh
// Multiplier in carry-save form straight into both accumulators
// ----------------------------------------------------------------------------

    logic [24:0] product_sum_re;
    logic [24:0] product_carry_re;
    logic [24:0] product_sum_im;
    logic [24:0] product_carry_im;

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
        .sum_re       (product_sum_re),
        .carry_re     (product_carry_re),
        .sum_im       (product_sum_im),
        .carry_im     (product_carry_im)
    );

    // The even product is formed while sample_valid is high, the odd one a
    // cycle later.
    gate_accumulator u_accumulator_even (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .tag_load         (tag_load),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .product_load     (sample_valid),
        .product_valid    (product_even_valid),
        .product_sum_re   (product_sum_re),
        .product_carry_re (product_carry_re),
        .product_sum_im   (product_sum_im),
        .product_carry_im (product_carry_im),
        .sum_valid        (sum_valid[0]),
        .sum_re           (sum_even_re),
        .sum_im           (sum_even_im)
    );

    gate_accumulator u_accumulator_odd (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .tag_load         (tag_load),
        .sample_first     (sample_first),
        .sample_last      (sample_last),
        .product_load     (product_even_valid),
        .product_valid    (product_odd_valid),
        .product_sum_re   (product_sum_re),
        .product_carry_re (product_carry_re),
        .product_sum_im   (product_sum_im),
        .product_carry_im (product_carry_im),
        .sum_valid        (sum_valid[1]),
        .sum_re           (sum_odd_re),
        .sum_im           (sum_odd_im)
    );
