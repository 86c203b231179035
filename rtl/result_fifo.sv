// ----------------------------------------------------------------------------
// result_fifo.sv
// Four-entry result queue with registered outputs
// ----------------------------------------------------------------------------

module result_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Fit engine
    input  logic        res_push,
    input  logic [63:0] res_word,
    output logic        res_full,

    // Host
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data
);

    localparam int DEPTH = 4;

    logic [2:0]       count_q;
    logic [2:0]       count_next;
    logic             valid_q;
    logic             pop;
    logic [2:0]       push_slot;
    logic [DEPTH-1:0] entry_shift;
    logic [DEPTH-1:0] entry_write;
    logic [DEPTH-1:0] entry_clk;
    logic [63:0]      entry_value [DEPTH];

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    assign pop = valid_q & res_ready;

    assign count_next = count_q + {2'd0, res_push} - {2'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 3'd0;
            valid_q <= 1'b0;
        end else begin
            count_q <= count_next;
            valid_q <= (count_next != 3'd0);
        end
    end

    // Full is count 4, which is bit 2 of the count register
    assign res_full = count_q[2];

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Entry 0 is the head. A pop moves every younger entry down by one, and a
    // push fills the first free entry after that move.
    assign push_slot = pop ? (count_q - 3'd1) : count_q;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic [63:0] data_q;
        logic [63:0] load_data;

        if (k < DEPTH - 1) begin : g_shift
            assign entry_shift[k] = pop && (count_q > 3'(k + 1));
            assign load_data      = entry_write[k] ? res_word : entry_value[k+1];
        end else begin : g_last
            assign entry_shift[k] = 1'b0;
            assign load_data      = res_word;
        end

        assign entry_write[k] = res_push && (push_slot == 3'(k));

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_shift[k] | entry_write[k]),
            .test_enable (test_mode),
            .gated_clk   (entry_clk[k])
        );

        always_ff @(posedge entry_clk[k]) begin
            data_q <= load_data;
        end

        assign entry_value[k] = data_q;
    end

    // Fit engine never pushes into a full queue
    assert property (@(posedge clk) res_push |-> !res_full);

    assign res_valid = valid_q;
    assign res_data  = entry_value[0];

endmodule
