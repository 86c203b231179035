// ----------------------------------------------------------------------------
// lane.sv
// Shot accumulation and fit reads of two lags
// ----------------------------------------------------------------------------

module lane #(
    parameter int INDEX = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               fit_set,

    input  logic               sum_even_valid,
    input  logic               sum_odd_valid,
    input  logic signed [19:0] sum_even_re,
    input  logic signed [19:0] sum_even_im,
    input  logic signed [19:0] sum_odd_re,
    input  logic signed [19:0] sum_odd_im,
    input  logic [8:0]         gate,
    input  logic               write_only,

    input  logic               fit_rd_en,
    input  logic [3:0]         fit_rd_lag,
    input  logic [8:0]         fit_rd_gate,
    output logic [63:0]        fit_rd_data
);

    // ------------------------------------------------------------------------
    // Gate sums from the accumulators
    // ------------------------------------------------------------------------

    logic signed [19:0] addend_re;
    logic signed [19:0] addend_im;
    logic signed [19:0] addend_next_re;
    logic signed [19:0] addend_next_im;
    logic [8:0]         gate_q;
    logic               write_only_q;
    logic               gated_clk_even;
    logic               gated_clk_odd;
    logic               gated_clk_addend;
    logic [5:1]         step;

    // The odd sum arrives a cycle after the even one and waits in
    // addend_next until the even sum has been added.
    clock_gate u_gate_even (
        .clk         (clk),
        .enable      (sum_even_valid),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_even)
    );

    always_ff @(posedge gated_clk_even) begin
        gate_q       <= gate;
        write_only_q <= write_only;
    end

    clock_gate u_gate_odd (
        .clk         (clk),
        .enable      (sum_odd_valid),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_odd)
    );

    always_ff @(posedge gated_clk_odd) begin
        addend_next_re <= sum_odd_re;
        addend_next_im <= sum_odd_im;
    end

    clock_gate u_gate_addend (
        .clk         (clk),
        .enable      (sum_even_valid | step[3]),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_addend)
    );

    always_ff @(posedge gated_clk_addend) begin
        addend_re <= step[3] ? addend_next_re : sum_even_re;
        addend_im <= step[3] ? addend_next_im : sum_even_im;
    end

    // Read-modify-write steps: read even, read odd, add even, write even
    // while adding odd, write odd
    // Idle between gates, when the shift would only keep its zeros
    logic gated_clk_step;

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      (sum_even_valid | (|step)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_step)
    );

    always_ff @(posedge gated_clk_step or negedge rst_n) begin
        if (!rst_n)
            step <= '0;
        else
            step <= {step[4:1], sum_even_valid};
    end

    logic       rmw_read;
    logic       rmw_write;
    logic [9:0] rmw_addr;

    assign rmw_read  = (step[1] | step[2]) & ~write_only_q;
    assign rmw_write = step[4] | step[5];
    assign rmw_addr  = {step[2] | step[5], gate_q};

    // ------------------------------------------------------------------------
    // SRAMs of set A and set B
    // ------------------------------------------------------------------------

    // Local copy of the fit set, one cycle behind the front end. No SRAM
    // access falls in the cycle after a change of roles, and the copy keeps
    // the long wire from the front end out of the sum and read paths.
    logic fit_set_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fit_set_q <= 1'b0;
        else
            fit_set_q <= fit_set;
    end

    logic        fit_hit;
    logic [9:0]  fit_addr;
    logic [63:0] write_data;

    assign fit_hit  = fit_rd_en & (fit_rd_lag[3:1] == 3'(INDEX));
    assign fit_addr = {fit_rd_lag[0], fit_rd_gate};

    for (genvar s = 0; s < 2; s++) begin : g_set
        logic        is_fit;
        logic        enable;
        logic        write;
        logic [9:0]  addr;
        logic [63:0] rdata;
        logic        read_q;
        logic        gated_clk_read;
        logic [63:0] read_data;

        assign is_fit = fit_set_q == 1'(s);
        assign enable = is_fit ? fit_hit : (rmw_read | rmw_write);
        assign write  = ~is_fit & rmw_write;
        assign addr   = is_fit ? fit_addr : rmw_addr;

        sram_1024x64 u_sram (
            .clk    (clk),
            .enable (enable),
            .write  (write),
            .addr   (addr),
            .wdata  (write_data),
            .rdata  (rdata)
        );

        // Nothing may follow the SRAM output but this register, because the
        // macro's clock-to-output takes most of the cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                read_q <= 1'b0;
            else
                read_q <= enable & ~write;
        end

        clock_gate u_gate_read (
            .clk         (clk),
            .enable      (read_q),
            .test_enable (test_mode),
            .gated_clk   (gated_clk_read)
        );

        always_ff @(posedge gated_clk_read) begin
            read_data <= rdata;
        end
    end

    assign fit_rd_data = fit_set_q ? g_set[1].read_data : g_set[0].read_data;

    // ------------------------------------------------------------------------
    // Sum and write data
    // ------------------------------------------------------------------------

    logic [1:0]  base_select;
    logic [63:0] base;
    logic        gated_clk_write;

    // The first shot of a batch writes the gate sum alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_select <= '0;
        end else begin
            base_select[0] <= fit_set & ~write_only_q;
            base_select[1] <= ~fit_set & ~write_only_q;
        end
    end

    assign base = (g_set[0].read_data & {64{base_select[0]}})
                | (g_set[1].read_data & {64{base_select[1]}});

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (step[3] | step[4]),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_write)
    );

    always_ff @(posedge gated_clk_write) begin
        write_data[31:0]  <= base[31:0] + 32'(addend_re);
        write_data[63:32] <= base[63:32] + 32'(addend_im);
    end

endmodule
