// ----------------------------------------------------------------------------
// sample_frontend.sv
// Sample registers, delay line, shot and batch control
// ----------------------------------------------------------------------------

module sample_frontend #(
    parameter int LAGS = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    input  logic                  smp_valid,
    input  logic                  smp_sos,
    input  logic [9:0]            smp_i,
    input  logic [9:0]            smp_q,

    input  logic                  cfg_enable,
    input  logic [7:0]            cfg_gates_m1,
    input  logic [11:0]           cfg_batch_m1,
    output logic                  early_pulse,
    output logic                  overrun_pulse,
    output logic                  dropped_pulse,
    output logic                  batch_pulse,
    output logic                  batch_open,
    output logic                  fit_set,

    output logic [LAGS-1:0][9:0]  history_i,
    output logic [LAGS-1:0][9:0]  history_q,
    output logic                  sample_next,
    output logic                  sample_valid,
    output logic                  sample_first,
    output logic                  sample_last,
    output logic                  tag_load,
    output logic                  product_even_valid,
    output logic                  product_odd_valid,
    output logic [7:0]            lane_gate,
    output logic                  lane_write_only,

    input  logic                  fit_busy,
    output logic                  fit_start,
    output logic [8:0]            fit_gates
);

    localparam int CHECK_DELAY = 15;

    // ------------------------------------------------------------------------
    // North-edge port registers
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic       port_sos;
    logic [9:0] port_i;
    logic [9:0] port_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_sos   <= 1'b0;
        end else begin
            port_valid <= smp_valid;
            port_sos   <= smp_sos;
        end
    end

    // The sample words are read only in the cycle after smp_valid, so they
    // load only then.
    logic gated_clk_port;

    clock_gate u_gate_port (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_port)
    );

    always_ff @(posedge gated_clk_port) begin
        port_i <= smp_i;
        port_q <= smp_q;
    end

    // ------------------------------------------------------------------------
    // Shot and batch state
    // ------------------------------------------------------------------------

    logic        taken_last;
    logic        shot_active;
    logic        first_shot;
    logic [3:0]  sample_index;
    logic [7:0]  gate_index;
    logic [11:0] shot_count;
    logic [7:0]  gates_m1;
    logic [11:0] batch_m1;
    logic [8:0]  covered;

    // Sample rules
    logic taken;
    logic dropped;
    logic shot_start;
    logic in_shot_sample;
    logic gate_done;
    logic shot_done;
    logic early_end;
    logic shot_end;
    logic last_shot;
    logic batch_end;
    logic begin_shot;
    logic begin_batch;
    logic use_sample;

    assign taken          = port_valid & ~taken_last;
    assign dropped        = port_valid & taken_last;
    assign shot_start     = taken & port_sos;
    assign in_shot_sample = taken & ~port_sos & shot_active;
    assign gate_done      = in_shot_sample & (sample_index == 4'd15);
    assign shot_done      = gate_done & (gate_index == gates_m1);
    assign early_end      = shot_start & shot_active;
    assign shot_end       = early_end | shot_done;
    assign last_shot      = shot_count == batch_m1;
    assign batch_end      = shot_end & last_shot;
    assign begin_shot     = shot_start & cfg_enable;
    assign begin_batch    = begin_shot & (~batch_open | batch_end);
    assign use_sample     = begin_shot | in_shot_sample;

    // Covered gates of the ending shot
    logic [8:0] completed_gates;
    logic [8:0] covered_next;

    assign completed_gates = shot_done ? ({1'b0, gates_m1} + 9'd1) : {1'b0, gate_index};
    assign covered_next    = (first_shot || completed_gates < covered) ? completed_gates : covered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_last   <= 1'b0;
            shot_active  <= 1'b0;
            batch_open   <= 1'b0;
            sample_index <= '0;
            gate_index   <= '0;
        end else begin
            taken_last <= taken;

            if (shot_start) begin
                shot_active  <= cfg_enable;
                batch_open   <= cfg_enable;
                sample_index <= 4'd1;
                gate_index   <= '0;
            end else if (in_shot_sample) begin
                sample_index <= sample_index + 4'd1;
                if (sample_index == 4'd15)
                    gate_index <= gate_index + 8'd1;
                if (shot_done) begin
                    shot_active <= 1'b0;
                    if (last_shot)
                        batch_open <= 1'b0;
                end
            end
        end
    end

    // Shot count
    logic gated_clk_shot;

    clock_gate u_gate_shot (
        .clk         (clk),
        .enable      (begin_shot),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_shot)
    );

    always_ff @(posedge gated_clk_shot or negedge rst_n) begin
        if (!rst_n) begin
            shot_count <= '0;
            first_shot <= 1'b0;
        end else if (begin_batch) begin
            shot_count <= '0;
            first_shot <= 1'b1;
        end else begin
            shot_count <= shot_count + 12'd1;
            first_shot <= 1'b0;
        end
    end

    // Batch settings
    logic gated_clk_batch;

    clock_gate u_gate_batch (
        .clk         (clk),
        .enable      (begin_batch),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_batch)
    );

    always_ff @(posedge gated_clk_batch or negedge rst_n) begin
        if (!rst_n) begin
            gates_m1 <= '0;
            batch_m1 <= '0;
        end else begin
            gates_m1 <= cfg_gates_m1;
            batch_m1 <= cfg_batch_m1;
        end
    end

    // Covered-gate count
    logic gated_clk_covered;

    clock_gate u_gate_covered (
        .clk         (clk),
        .enable      (shot_end),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_covered)
    );

    always_ff @(posedge gated_clk_covered or negedge rst_n) begin
        if (!rst_n)
            covered <= '0;
        else
            covered <= covered_next;
    end

    // ------------------------------------------------------------------------
    // Delay line and sample tags
    // ------------------------------------------------------------------------

    logic [7:0] sample_gate;
    logic       sample_write_only;
    logic       gated_clk_sample;

    clock_gate u_gate_sample (
        .clk         (clk),
        .enable      (use_sample),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_sample)
    );

    // A start of shot clears the older samples so that no product reaches
    // into the previous shot.
    always_ff @(posedge gated_clk_sample) begin
        history_i[0] <= port_i;
        history_q[0] <= port_q;
        for (int l = 1; l < LAGS; l++) begin
            history_i[l] <= port_sos ? 10'd0 : history_i[l-1];
            history_q[l] <= port_sos ? 10'd0 : history_q[l-1];
        end
        sample_first      <= port_sos | (sample_index == 4'd0);
        sample_last       <= ~port_sos & (sample_index == 4'd15);
        sample_gate       <= port_sos ? 8'd0 : gate_index;
        sample_write_only <= port_sos ? begin_batch : first_shot;
    end

    // Operand and product stage tags. The accumulators copy the gate
    // position of a sample while its operands are registered.
    // The lag products leave the multipliers one cycle after the sample, so
    // the accumulators take their tags with the sample itself.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid       <= 1'b0;
            product_even_valid <= 1'b0;
            product_odd_valid  <= 1'b0;
        end else begin
            sample_valid       <= use_sample;
            product_even_valid <= sample_valid;
            product_odd_valid  <= product_even_valid;
        end
    end

    assign tag_load = sample_valid;

    // The multipliers keep their own copies of sample_valid for the lag
    // select.
    assign sample_next = use_sample;

    // Gate tags for the lanes
    logic gated_clk_lane;

    clock_gate u_gate_lane (
        .clk         (clk),
        .enable      (sample_valid & sample_last),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_lane)
    );

    always_ff @(posedge gated_clk_lane) begin
        lane_gate       <= sample_gate;
        lane_write_only <= sample_write_only;
    end

    // ------------------------------------------------------------------------
    // Change of roles at t + 16
    // ------------------------------------------------------------------------

    // The batch end is known in t + 1 and delayed to t + 16. Only a batch with
    // covered gates loads the count, and such an end lies at least 30 cycles
    // after the one before, so one count register serves every check.
    logic [CHECK_DELAY-1:0] pending_end;
    logic [CHECK_DELAY-1:0] pending_nonzero;
    logic                   check;
    logic                   hand_over;

    // Between batches the delay holds only zeros, which a shift keeps.
    logic gated_clk_pending;

    clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (batch_end | (|pending_end) | (|pending_nonzero)),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_pending)
    );

    always_ff @(posedge gated_clk_pending or negedge rst_n) begin
        if (!rst_n) begin
            pending_end     <= '0;
            pending_nonzero <= '0;
        end else begin
            pending_end     <= {pending_end[CHECK_DELAY-2:0], batch_end};
            pending_nonzero <= {pending_nonzero[CHECK_DELAY-2:0], batch_end & (covered_next != 9'd0)};
        end
    end

    logic gated_clk_fit;

    clock_gate u_gate_fit (
        .clk         (clk),
        .enable      (batch_end && covered_next != 9'd0),
        .test_enable (test_mode),
        .gated_clk   (gated_clk_fit)
    );

    always_ff @(posedge gated_clk_fit or negedge rst_n) begin
        if (!rst_n)
            fit_gates <= '0;
        else
            fit_gates <= covered_next;
    end

    assign check     = pending_end[CHECK_DELAY-1];
    assign hand_over = check & ~fit_busy;
    assign fit_start = hand_over & pending_nonzero[CHECK_DELAY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fit_set <= 1'b0;
        else if (hand_over)
            fit_set <= ~fit_set;
    end

    // Counter pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_pulse   <= 1'b0;
            dropped_pulse <= 1'b0;
            batch_pulse   <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            early_pulse   <= early_end;
            dropped_pulse <= dropped;
            batch_pulse   <= hand_over;
            overrun_pulse <= check & fit_busy;
        end
    end

endmodule
