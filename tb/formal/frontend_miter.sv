// ----------------------------------------------------------------------------
// frontend_miter.sv
// Front end against a mutated copy, fit count miter
// ----------------------------------------------------------------------------

// The kit's model of the gate is built on a primitive table, which the
// formal front end does not read, so the cell's function is written here.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

module frontend_miter (
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        smp_valid,
    input  logic        smp_sos,
    input  logic [9:0]  smp_i,
    input  logic [9:0]  smp_q,
    input  logic        cfg_enable,
    input  logic [8:0]  cfg_gates_m1,
    input  logic [11:0] cfg_batch_m1,
    input  logic        fit_busy
);

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    // The gated clocks are real clocks here, so every solver step is half a
    // period and clk toggles on each step.
    (* gclk *) logic step;
    logic            clk = 1'b0;

    always_ff @(posedge step)
        clk <= !clk;

    // Start in reset
    logic started = 1'b0;

    always_ff @(posedge step)
        started <= 1'b1;

    always_comb
        if (!started)
            assume (!rst_n);

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    logic       fit_start_original;
    logic       fit_start_mutant;
    logic [9:0] fit_gates_original;
    logic [9:0] fit_gates_mutant;

    sample_frontend u_original (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .smp_valid          (smp_valid),
        .smp_sos            (smp_sos),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .cfg_enable         (cfg_enable),
        .cfg_gates_m1       (cfg_gates_m1),
        .cfg_batch_m1       (cfg_batch_m1),
        .early_pulse        (),
        .overrun_pulse      (),
        .dropped_pulse      (),
        .batch_pulse        (),
        .batch_open         (),
        .fit_set            (),
        .history_i          (),
        .history_q          (),
        .sample_valid       (),
        .sample_first       (),
        .sample_last        (),
        .tag_load           (),
        .product_even_valid (),
        .product_odd_valid  (),
        .lane_gate          (),
        .lane_write_only    (),
        .fit_busy           (fit_busy),
        .fit_start          (fit_start_original),
        .fit_gates          (fit_gates_original)
    );

    sample_frontend_mutant u_mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .smp_valid          (smp_valid),
        .smp_sos            (smp_sos),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .cfg_enable         (cfg_enable),
        .cfg_gates_m1       (cfg_gates_m1),
        .cfg_batch_m1       (cfg_batch_m1),
        .early_pulse        (),
        .overrun_pulse      (),
        .dropped_pulse      (),
        .batch_pulse        (),
        .batch_open         (),
        .fit_set            (),
        .history_i          (),
        .history_q          (),
        .sample_valid       (),
        .sample_first       (),
        .sample_last        (),
        .tag_load           (),
        .product_even_valid (),
        .product_odd_valid  (),
        .lane_gate          (),
        .lane_write_only    (),
        .fit_busy           (fit_busy),
        .fit_start          (fit_start_mutant),
        .fit_gates          (fit_gates_mutant)
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------

    // The sequencer takes fit_gates only with fit_start while it is idle,
    // and fit_start already holds the idle term.
    always_comb begin
        start_equal: assert (fit_start_mutant == fit_start_original);
        if (fit_start_original)
            count_equal: assert (fit_gates_mutant == fit_gates_original);
    end

// The control mutant is checked without the lemmas, so that its trace
// ends on the fit count property itself.
`ifndef WITHOUT_LEMMAS

    // ------------------------------------------------------------------------
    // Induction lemmas
    // ------------------------------------------------------------------------

    // The lemmas are proved together with the properties and only make them
    // inductive. A batch end with covered gates leaves one bit travelling
    // in pending_nonzero, and while it travels no gate of a new shot can
    // complete, because samples are taken at most every other cycle.
    logic [14:0] pending;
    logic        shot_active;
    logic [8:0]  gate_index;
    logic [3:0]  sample_index;
    logic        taken_last;

    assign pending      = u_original.pending_nonzero;
    assign shot_active  = u_original.shot_active;
    assign gate_index   = u_original.gate_index;
    assign sample_index = u_original.sample_index;
    assign taken_last   = u_original.taken_last;

    // Copies equal outside the fit count
    always_comb begin
        assert (u_mutant.port_valid      == u_original.port_valid);
        assert (u_mutant.port_sos        == u_original.port_sos);
        assert (u_mutant.taken_last      == u_original.taken_last);
        assert (u_mutant.shot_active     == u_original.shot_active);
        assert (u_mutant.batch_open      == u_original.batch_open);
        assert (u_mutant.sample_index    == u_original.sample_index);
        assert (u_mutant.gate_index      == u_original.gate_index);
        assert (u_mutant.shot_count      == u_original.shot_count);
        assert (u_mutant.first_shot      == u_original.first_shot);
        assert (u_mutant.gates_m1        == u_original.gates_m1);
        assert (u_mutant.batch_m1        == u_original.batch_m1);
        assert (u_mutant.covered         == u_original.covered);
        assert (u_mutant.pending_end     == u_original.pending_end);
        assert (u_mutant.pending_nonzero == u_original.pending_nonzero);
    end

    // Between a counted batch end and its fit start
    always_comb begin
        assert ((pending & (pending - 15'd1)) == '0);

        if (pending != '0) begin
            assert (fit_gates_mutant == fit_gates_original);

            // After the last gate of a batch the next completed count is
            // the batch's own count until a shot starts.
            if (!shot_active)
                assert (gate_index == '0
                        || (u_original.covered == fit_gates_original
                            && fit_gates_original <= {1'b0, gate_index}
                            && (!u_original.first_shot || fit_gates_original == {1'b0, gate_index})));
        end

        // A new shot has taken at most one sample in two cycles since then.
        for (int j = 0; j < 15; j++)
            if (pending[j] && shot_active)
                assert (gate_index == '0 && 2 * sample_index <= j + 1 + taken_last);
    end

`endif

endmodule
