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
    logic        core_up_q;
    logic        setup_end_q;
    logic        reset_hit;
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
    logic        late_reset;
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

    // One registered copy of the sense. The sense falls at any moment, so
    // only this flop samples it, and every decision of an access (request,
    // state, error and read data) is taken from this copy and from the flag
    // below, which all agree at every edge. The flop has a whole pclk period
    // to settle before the logic behind it.
    always_ff @(posedge pclk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            core_up_q <= 1'b0;
        end else begin
            core_up_q <= core_rst_sync_n;
        end
    end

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

    // Core reset over the access. The copy read at an edge holds the sense
    // of the edge before, which is low when rst_n was low at any time from
    // three edges before to one edge before. The flag starts clear at the
    // end of the setup phase and samples the copy from the second edge
    // after it on, so it is set when rst_n was low at the edge that began
    // the setup phase or at any time after it, up to one edge before the
    // edge that reads the flag.
    always_ff @(posedge pclk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            setup_end_q <= 1'b0;
        end else begin
            setup_end_q <= start;
        end
    end

    assign core_reset_seen_next = ~start & (core_reset_seen_q | (~core_up_q & ~setup_end_q));

    // A request raised at the end of the setup phase was raised with the
    // copy high, so a low copy at any later edge of the request is a reset
    // inside the window as well.
    assign reset_hit = core_reset_seen_q | ~core_up_q;

    // The request rises only while the copy is high and the acknowledge is
    // low. The csr holds its acknowledge high from its reset until it has
    // seen the request low, so a request raised here always finds the csr
    // out of reset and shows it a rise. The request is high exactly in
    // REQUEST.
    always_comb begin
        state_next   = state_q;
        pready_next  = 1'b0;
        pslverr_next = 1'b0;
        complete     = 1'b0;

        case (state_q)
            IDLE: begin
                if (apb_psel) begin
                    if (core_up_q && !ack_sync) begin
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
                end else if (core_up_q && !ack_sync) begin
                    state_next = REQUEST;
                end
            end

            REQUEST: begin
                if (reset_hit) begin
                    pready_next  = 1'b1;
                    pslverr_next = 1'b1;
                    complete     = 1'b1;
                    state_next   = RESPOND;
                end else if (ack_sync) begin
                    pready_next  = 1'b1;
                    pslverr_next = ack_error;
                    complete     = 1'b1;
                    state_next   = RESPOND;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign req_next = (state_next == REQUEST);

    always_ff @(posedge pclk or negedge bridge_rst_n) begin
        if (!bridge_rst_n) begin
            state_q           <= IDLE;
            core_reset_seen_q <= 1'b0;
            pready_q          <= 1'b0;
            pslverr_q         <= 1'b0;
        end else begin
            state_q           <= state_next;
            core_reset_seen_q <= core_reset_seen_next;
            pready_q          <= pready_next;
            pslverr_q         <= pslverr_next;
        end
    end

    // The request is cleared at once by the core reset sense. The copy is
    // a cycle late, so a request raised just after rst_n fell would
    // otherwise reach a csr that a short reset had already released. Under
    // presetn the state holds IDLE and the copy 0, so the request falls at
    // the next pclk edge.
    always_ff @(posedge pclk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= req_next;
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

    // Read register, cleared on a core reset error, from the same copy as
    // the error itself.
    assign reset_error = reset_hit;

    // The copy taken at the edge that raises apb_pready holds a reset that
    // fell in the last cycle before it. That reset fails the access as
    // well, through the outputs below while apb_pready is high, and the
    // read register is cleared at the edge that ends that cycle, so the
    // read data still changes only at the edge that raises apb_pready.
    assign late_reset = pready_q & ~core_up_q;

    clock_gate u_read_gate (
        .clk         (pclk),
        .enable      (complete | late_reset),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rdata_q <= complete ? (ack_rdata & {32{~reset_error}}) : '0;
    end

    // Master holds the access phase
    assert property (@(posedge pclk) (state_q == REQUEST) |-> (apb_psel && apb_penable));

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign apb_prdata  = rdata_q & {32{~late_reset}};
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q | late_reset;

    assign req       = req_q;
    assign req_addr  = addr_q;
    assign req_write = write_q;
    assign req_wdata = wdata_q;

endmodule
