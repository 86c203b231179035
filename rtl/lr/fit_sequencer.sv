// ----------------------------------------------------------------------------
// fit_sequencer.sv
// Fit program sequencer, gate loop and result word
// ----------------------------------------------------------------------------

module fit_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         fit_start,
    input  logic [9:0]   fit_gates,
    output logic         fit_busy,
    output logic         fit_rd_en,
    output logic [3:0]   fit_rd_lag,
    output logic [8:0]   fit_rd_gate,
    output logic         res_push,
    output logic [63:0]  res_word,
    input  logic         res_full,
    output logic [3:0]   operation,
    output logic [43:13] fields,
    output logic [4:0]   immediate_low,
    output logic         first_cycle,
    output logic         flag,
    input  logic         flag_write,
    input  logic         flag_value,
    input  logic         conv_write,
    input  logic         conv_value,
    input  logic         write_enable,
    input  logic [6:0]   write_code,
    input  logic [15:0]  write_data
);

    localparam logic [3:0] OP_NOP  = 4'd0;
    localparam logic [3:0] OP_LD   = 4'd2;
    localparam logic [3:0] OP_WAIT = 4'd13;
    localparam logic [3:0] OP_LOOP = 4'd14;
    localparam logic [3:0] OP_SEND = 4'd15;

    localparam logic [6:0] CODE_RVEL = 7'd105;
    localparam logic [6:0] CODE_RWID = 7'd106;
    localparam logic [6:0] CODE_RSNR = 7'd107;

    localparam logic [3:0] ITERATION_LIMIT = 4'd10;

    logic        busy_q;
    logic [3:0]  op_q;
    logic [43:0] fields_q;
    logic [12:0] next_address_q;
    logic        waiting_q;
    logic [12:0] wait_count_q;
    logic [8:0]  gate_q;
    logic [8:0]  last_gate_q;
    logic [3:0]  iteration_q;
    logic        converged_q;
    logic        flag_q;
    logic [3:0]  loop_pending_q;
    logic        holding_q;

    logic [12:0] immediate;

    assign immediate = fields_q[12:0];

    // ========================================================================
    // Issue
    // ========================================================================

    logic       is_wait;
    logic       is_loop;
    logic       is_send;
    logic       wait_done;
    logic       push;
    logic       gate_end;
    logic       last_gate;
    logic [3:0] iteration_next;
    logic       loop_taken;
    logic       advance;

    assign is_wait = busy_q && op_q == OP_WAIT;
    assign is_loop = busy_q && op_q == OP_LOOP;
    assign is_send = busy_q && op_q == OP_SEND;

    // WAIT holds the instruction register for imm cycles in all
    assign wait_done = waiting_q ? wait_count_q == 13'd0 : immediate <= 13'd1;

    assign push = is_send && !res_full;
    assign last_gate = gate_q == last_gate_q;
    assign gate_end = push && last_gate;

    assign iteration_next = iteration_q + 4'd1;
    assign loop_taken = is_loop && iteration_next < ITERATION_LIMIT && !converged_q;

    assign advance = busy_q ? (!is_wait || wait_done) && (!is_send || push) : fit_start;

    // ========================================================================
    // Fetch
    // ========================================================================

    logic [12:0] fetch_address;
    logic [47:0] fetch_word;

    always_comb begin
        if (!busy_q || is_send)
            fetch_address = 13'd0;
        else if (loop_taken)
            fetch_address = immediate;
        else
            fetch_address = next_address_q;
    end

    fit_program_rom u_program_rom (
        .addr (fetch_address),
        .word (fetch_word)
    );

    // Instruction register
    logic instruction_clk;

    clock_gate u_instruction_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (instruction_clk)
    );

    always_ff @(posedge instruction_clk) begin
        fields_q <= fetch_word[43:0];
        next_address_q <= fetch_address + 13'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            op_q <= OP_NOP;
        else if (advance)
            op_q <= fetch_word[47:44];
    end

    assign operation = busy_q ? op_q : OP_NOP;
    assign fields = fields_q[43:13];
    assign immediate_low = fields_q[4:0];

    // A held WAIT or a stalled SEND forms its accept decision only once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            holding_q <= 1'b0;
        else
            holding_q <= busy_q && !advance;
    end

    assign first_cycle = busy_q && !holding_q;

    // ========================================================================
    // Control state
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            waiting_q <= 1'b0;
        end
        else begin
            if (!busy_q && fit_start)
                busy_q <= 1'b1;
            else if (gate_end)
                busy_q <= 1'b0;

            if (is_wait && !waiting_q && !wait_done)
                waiting_q <= 1'b1;
            else if (waiting_q && wait_done)
                waiting_q <= 1'b0;
        end
    end

    // Gate position
    logic fit_load;
    logic position_clk;

    assign fit_load = !busy_q && fit_start;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (fit_load || (push && !gate_end)),
        .test_enable (test_mode),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_q <= 9'd0;
            last_gate_q <= 9'd0;
        end
        else if (fit_load) begin
            gate_q <= 9'd0;
            last_gate_q <= 9'(fit_gates - 10'd1);
        end
        else
            gate_q <= gate_q + 9'd1;
    end

    // Wait count
    logic wait_clk;

    clock_gate u_wait_gate (
        .clk         (clk),
        .enable      (!wait_done && (waiting_q || is_wait)),
        .test_enable (test_mode),
        .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge rst_n) begin
        if (!rst_n)
            wait_count_q <= 13'd0;
        else if (!waiting_q)
            wait_count_q <= immediate - 13'd2;
        else
            wait_count_q <= wait_count_q - 13'd1;
    end

    // ITER, CONV and FLAG clear at the start of each gate. The clear wins over
    // a write that lands in the same cycle, as in the reference model.
    logic gate_start;

    assign gate_start = (!busy_q && fit_start) || (push && !last_gate);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration_q <= 4'd0;
            converged_q <= 1'b0;
            flag_q <= 1'b0;
            loop_pending_q <= 4'd0;
        end
        else begin
            loop_pending_q <= {loop_pending_q[2:0], is_loop};

            if (gate_start)
                iteration_q <= 4'd0;
            else if (loop_pending_q[3])
                iteration_q <= iteration_q + 4'd1;

            if (gate_start)
                converged_q <= 1'b0;
            else if (conv_write)
                converged_q <= conv_value;

            if (gate_start)
                flag_q <= 1'b0;
            else if (flag_write)
                flag_q <= flag_value;
        end
    end

    assign flag = flag_q;

    // ========================================================================
    // Lane read request
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fit_rd_en <= 1'b0;
        else
            fit_rd_en <= busy_q && op_q == OP_LD;
    end

    logic request_clk;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (busy_q && op_q == OP_LD),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        fit_rd_lag <= immediate[3:0];
        fit_rd_gate <= gate_q;
    end

    // ========================================================================
    // Result fields
    // ========================================================================

    logic [15:0] velocity_q;
    logic [15:0] width_q;
    logic [15:0] snr_q;
    logic        velocity_clk;
    logic        width_clk;
    logic        snr_clk;

    clock_gate u_velocity_gate (
        .clk         (clk),
        .enable      (write_enable && write_code == CODE_RVEL),
        .test_enable (test_mode),
        .gated_clk   (velocity_clk)
    );

    clock_gate u_width_gate (
        .clk         (clk),
        .enable      (write_enable && write_code == CODE_RWID),
        .test_enable (test_mode),
        .gated_clk   (width_clk)
    );

    clock_gate u_snr_gate (
        .clk         (clk),
        .enable      (write_enable && write_code == CODE_RSNR),
        .test_enable (test_mode),
        .gated_clk   (snr_clk)
    );

    always_ff @(posedge velocity_clk) begin
        velocity_q <= write_data;
    end

    always_ff @(posedge width_clk) begin
        width_q <= write_data;
    end

    always_ff @(posedge snr_clk) begin
        snr_q <= write_data;
    end

    assign res_push = push;
    // Gate bit 8 goes to bit 61, so a host written for the base reads gates
    // 0 to 255 unchanged.
    assign res_word = {2'd0, gate_q[8], converged_q, iteration_q, gate_q[7:0], snr_q, width_q, velocity_q};
    assign fit_busy = busy_q;

endmodule
