// ----------------------------------------------------------------------------
// csr.sv
// Control and status registers in clk
// ----------------------------------------------------------------------------

module csr #(
    parameter int LAGS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Crossing from the bridge
    input  logic        req,
    input  logic [9:0]  req_addr,
    input  logic        req_write,
    input  logic [11:0] req_wdata,
    output logic        ack,
    output logic [31:0] ack_rdata,
    output logic        ack_error,

    // Front end and fit engine
    output logic        cfg_enable,
    output logic [7:0]  cfg_gates_m1,
    output logic [11:0] cfg_batch_m1,
    input  logic        early_pulse,
    input  logic        overrun_pulse,
    input  logic        dropped_pulse,
    input  logic        batch_pulse,
    input  logic        batch_open,
    input  logic        fit_set,
    input  logic        fit_busy
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0] ADDR_CTRL    = 10'h000;
    localparam logic [9:0] ADDR_GATES   = 10'h001;
    localparam logic [9:0] ADDR_BATCH   = 10'h002;
    localparam logic [9:0] ADDR_STATUS  = 10'h003;
    localparam logic [9:0] ADDR_EARLY   = 10'h004;
    localparam logic [9:0] ADDR_OVERRUN = 10'h005;
    localparam logic [9:0] ADDR_DROPPED = 10'h006;
    localparam logic [9:0] ADDR_BATCHES = 10'h007;
    localparam logic [9:0] ADDR_ID      = 10'h008;

    localparam int                   CTRL_BITS   = 1;
    localparam logic [CTRL_BITS-1:0] CTRL_RESET  = 1'b0;
    localparam logic [7:0]           GATES_RESET = 8'hFF;
    localparam logic [11:0]          BATCH_RESET = 12'h0FF;
    localparam logic [31:0]          ID_VALUE    = {24'h545600, 8'(LAGS)};

    localparam int COUNTERS = 4;
    localparam int EARLY    = 0;
    localparam int OVERRUN  = 1;
    localparam int DROPPED  = 2;
    localparam int BATCHES  = 3;

    logic                 req_sync;
    logic                 req_prev_q;
    logic                 access;
    logic                 access_done_q;
    logic                 ack_q;
    logic                 mapped;
    logic                 write_ctrl;
    logic                 write_gates;
    logic                 write_batch;
    logic [COUNTERS-1:0]  write_counter;
    logic [CTRL_BITS-1:0] ctrl_q;
    logic [7:0]           gates_q;
    logic [11:0]          batch_q;
    logic                 gates_clk;
    logic                 batch_clk;
    logic [COUNTERS-1:0]  count_pulse;
    logic [COUNTERS-1:0]  counter_enable;
    logic [COUNTERS-1:0]  counter_clk;
    logic [31:0]          counter_value [COUNTERS];
    logic [31:0]          read_data;
    logic                 hold_clk;
    logic [31:0]          rdata_hold_q;
    logic                 error_hold_q;

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------

    // Synchronizer and previous value both reset to 1, so a request that is
    // still high when the core leaves reset shows no rise until it has fallen.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_prev_q <= 1'b1;
        end else begin
            req_prev_q <= req_sync;
        end
    end

    assign access = req_sync & ~req_prev_q;

    // Acknowledge after the holding registers. It is high from reset until
    // the synchronized request has been seen low, and the bridge raises a
    // request only while the acknowledge is low, so every request that the
    // bridge raises after a core reset shows a rise here, and a request
    // still high from before the reset is answered by nothing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done_q <= 1'b0;
            ack_q         <= 1'b1;
        end else begin
            access_done_q <= access;
            ack_q         <= access_done_q | (ack_q & req_sync);
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    assign mapped = (req_addr <= ADDR_ID);

    assign write_ctrl  = access && req_write && (req_addr == ADDR_CTRL);
    assign write_gates = access && req_write && (req_addr == ADDR_GATES);
    assign write_batch = access && req_write && (req_addr == ADDR_BATCH);

    assign write_counter[EARLY]   = access && req_write && (req_addr == ADDR_EARLY);
    assign write_counter[OVERRUN] = access && req_write && (req_addr == ADDR_OVERRUN);
    assign write_counter[DROPPED] = access && req_write && (req_addr == ADDR_DROPPED);
    assign write_counter[BATCHES] = access && req_write && (req_addr == ADDR_BATCHES);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // CTRL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q <= CTRL_RESET;
        end else if (write_ctrl) begin
            ctrl_q <= req_wdata[CTRL_BITS-1:0];
        end
    end

    // GATES
    clock_gate u_gates_gate (
        .clk         (clk),
        .enable      (write_gates),
        .test_enable (test_mode),
        .gated_clk   (gates_clk)
    );

    always_ff @(posedge gates_clk or negedge rst_n) begin
        if (!rst_n) begin
            gates_q <= GATES_RESET;
        end else begin
            gates_q <= req_wdata[7:0];
        end
    end

    // BATCH
    clock_gate u_batch_gate (
        .clk         (clk),
        .enable      (write_batch),
        .test_enable (test_mode),
        .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk or negedge rst_n) begin
        if (!rst_n) begin
            batch_q <= BATCH_RESET;
        end else begin
            batch_q <= req_wdata[11:0];
        end
    end

    assign cfg_enable   = ctrl_q[0];
    assign cfg_gates_m1 = gates_q;
    assign cfg_batch_m1 = batch_q;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    assign count_pulse[EARLY]   = early_pulse;
    assign count_pulse[OVERRUN] = overrun_pulse;
    assign count_pulse[DROPPED] = dropped_pulse;
    assign count_pulse[BATCHES] = batch_pulse;

    // A write clears the counter and takes priority over a count in the same
    // cycle, which is then lost.
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [31:0] count_q;

        assign counter_enable[i] = write_counter[i] | (count_pulse[i] & ~(&count_q));

        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (counter_enable[i]),
            .test_enable (test_mode),
            .gated_clk   (counter_clk[i])
        );

        always_ff @(posedge counter_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else if (write_counter[i]) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 32'd1;
            end
        end

        assign counter_value[i] = count_q;
    end

    // ------------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------------

    always_comb begin
        case (req_addr)
            ADDR_CTRL:    read_data = 32'(ctrl_q);
            ADDR_GATES:   read_data = 32'(gates_q);
            ADDR_BATCH:   read_data = 32'(batch_q);
            ADDR_STATUS:  read_data = {29'd0, batch_open, fit_set, fit_busy};
            ADDR_EARLY:   read_data = counter_value[EARLY];
            ADDR_OVERRUN: read_data = counter_value[OVERRUN];
            ADDR_DROPPED: read_data = counter_value[DROPPED];
            ADDR_BATCHES: read_data = counter_value[BATCHES];
            ADDR_ID:      read_data = ID_VALUE;
            default:      read_data = 32'd0;
        endcase
    end

    // Holding registers
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        rdata_hold_q <= read_data;
        error_hold_q <= ~mapped;
    end

    assign ack       = ack_q;
    assign ack_rdata = rdata_hold_q;
    assign ack_error = error_hold_q;

endmodule
