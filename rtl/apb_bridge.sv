// ----------------------------------------------------------------------------
// apb_bridge.sv
// APB slave with request/acknowledge crossing to clk
// ----------------------------------------------------------------------------

module apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        core_rst_n,
    input  logic        test_mode,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:2] apb_paddr,
    input  logic [11:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Crossing to the csr
    output logic        req,
    output logic [9:0]  req_addr,
    output logic        req_write,
    output logic [11:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error
);

    typedef enum logic [1:0] {
        IDLE    = 2'd0,
        WAIT    = 2'd1,
        REQUEST = 2'd2,
        RESPOND = 2'd3
    } state_t;

    logic        bridge_rst_n;
    logic        core_rst_sync_n;
    logic        ack_sync;
    state_t      state_q;
    state_t      state_next;
    logic        req_q;
    logic        req_next;
    logic        core_reset_seen_q;
    logic        core_reset_seen_next;
    logic        pready_q;
    logic        pready_next;
    logic        pslverr_q;
    logic        pslverr_next;
    logic        start;
    logic        load_request;
    logic        reset_error;
    logic        complete;
    logic        request_clk;
    logic        read_clk;
    logic [9:0]  addr_q;
    logic        write_q;
    logic [11:0] wdata_q;
    logic [31:0] rdata_q;

    // ------------------------------------------------------------------------
    // Resets and synchronizers
    // ------------------------------------------------------------------------

    reset_sync u_preset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (bridge_rst_n)
    );

    // The core reset is sensed here in pclk as well. It asserts at once, and
    // its release takes two pclk edges, so even a short rst_n pulse is held
    // low across at least one full pclk edge.
    reset_sync u_core_reset_sync (
        .clk       (pclk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    // Reset to 1 so that after presetn the bridge waits for the real
    // acknowledge, which may still be high for an abandoned access.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (bridge_rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Access control
    // ------------------------------------------------------------------------

    assign start = (state_q == IDLE) && apb_psel;

    // Core reset over the access. The flag starts clear at the end of the
    // setup phase and samples the sense from the next edge on, because the
    // sense is still low there when rst_n rose just before the setup phase.
    // A reset that overlaps the setup phase is still caught, since its sense
    // stays low for two more edges.
    assign core_reset_seen_next = ~start & (core_reset_seen_q | ~core_rst_sync_n);

    // The request rises only at an edge where the core reset sense reads
    // high, so the csr is then out of reset and sees the rise. A sense that
    // falls at that very edge can split the decision between req_q and
    // state_q, but the flag is set by the next edge in either case and every
    // state then ends the access with an error.
    always_comb begin
        state_next   = state_q;
        req_next     = req_q;
        pready_next  = 1'b0;
        pslverr_next = 1'b0;
        complete     = 1'b0;

        case (state_q)
            IDLE: begin
                if (apb_psel) begin
                    if (core_rst_sync_n && !ack_sync) begin
                        req_next   = 1'b1;
                        state_next = REQUEST;
                    end else begin
                        state_next = WAIT;
                    end
                end
            end

            WAIT: begin
                if (core_reset_seen_q) begin
                    pready_next  = 1'b1;
                    pslverr_next = 1'b1;
                    complete     = 1'b1;
                    state_next   = RESPOND;
                end else if (core_rst_sync_n && !ack_sync) begin
                    req_next   = 1'b1;
                    state_next = REQUEST;
                end
            end

            REQUEST: begin
                if (core_reset_seen_q) begin
                    req_next     = 1'b0;
                    pready_next  = 1'b1;
                    pslverr_next = 1'b1;
                    complete     = 1'b1;
                    state_next   = RESPOND;
                end else if (ack_sync) begin
                    req_next     = 1'b0;
                    pready_next  = 1'b1;
                    pslverr_next = ack_error | ~core_rst_sync_n;
                    complete     = 1'b1;
                    state_next   = RESPOND;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge pclk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            state_q           <= IDLE;
            req_q             <= 1'b0;
            core_reset_seen_q <= 1'b0;
            pready_q          <= 1'b0;
            pslverr_q         <= 1'b0;
        end else begin
            state_q           <= state_next;
            req_q             <= req_next;
            core_reset_seen_q <= core_reset_seen_next;
            pready_q          <= pready_next;
            pslverr_q         <= pslverr_next;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing data registers
    // ------------------------------------------------------------------------

    // Request registers, loaded only at the edge that raises the request.
    // Loading them at every idle edge let a presetn during an access refill
    // them while the csr was still reading them. Only the low 12 bits of
    // write data reach any register, so only those are held.
    assign load_request = req_next & ~req_q;

    clock_gate u_request_gate (
        .clk         (pclk),
        .enable      (load_request),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        addr_q  <= apb_paddr;
        write_q <= apb_pwrite;
        wdata_q <= apb_pwdata;
    end

    // Read register, cleared on a core reset error. A reset whose sense
    // falls just before the completing edge counts as well.
    assign reset_error = core_reset_seen_q | ~core_rst_sync_n;

    clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (complete),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata_q <= ack_rdata & {32{~reset_error}};
    end

    // Master holds the access phase
    assert property (@(posedge pclk) (state_q == REQUEST) |-> (apb_psel && apb_penable));

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign apb_prdata  = rdata_q;
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;

    assign req       = req_q;
    assign req_addr  = addr_q;
    assign req_write = write_q;
    assign req_wdata = wdata_q;

endmodule
