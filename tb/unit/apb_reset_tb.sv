// ----------------------------------------------------------------------------
// apb_reset_tb.sv
// APB bridge and csr around core reset edges
// ----------------------------------------------------------------------------

module apb_reset_tb #(
    parameter int CLK_BOUND  = 9,
    parameter int PCLK_BOUND = 6
);

    timeunit 1ps;
    timeprecision 1ps;

    localparam int PCLK_PERIOD = 20000;
    localparam int PHASES      = 8;
    localparam int RELEASES    = 8;
    localparam int SETUP_EDGES = 4;
    localparam int FAST_CLK    = 8470;

    localparam int CLK_PERIODS [7] = '{14000, 15000, 20000, 31000, 50000, 8470, 100000};

    localparam int STOP_CLKS [2]     = '{8470, 50000};
    localparam int STOP_LENGTHS [3]  = '{2000000, 20000000, 200000000};
    localparam int STOP_PHASES       = 4;
    localparam int STOP_VARIANTS     = 5;
    localparam int STOP_CASES        = 2 * 3 * STOP_PHASES * STOP_VARIANTS;
    localparam int PRESET_CLKS [4]   = '{40000, 45000, 50000, 100000};
    localparam int PRESET_PHASES     = 4;
    localparam int PRESET_DELAYS     = 15;
    localparam int PRESET_FIRST      = 151000;
    localparam int PRESET_STEP       = 4000;
    localparam int PRESET_SHORT      = 60000;
    localparam int PRESET_CASES      = 4 * PRESET_PHASES * PRESET_DELAYS;

    localparam logic [11:0] ADDR_GATES  = 12'h004;
    localparam logic [11:0] ADDR_BATCH  = 12'h008;
    localparam logic [11:0] ADDR_ID     = 12'h020;
    localparam logic [31:0] ID_VALUE    = 32'h5456_0008;
    localparam logic [31:0] GATES_RESET = 32'h0000_00FF;
    localparam logic [31:0] GATES_WRITE = 32'h0000_0034;
    localparam logic [31:0] BATCH_RESET = 32'h0000_00FF;

    localparam int OKAY   = 0;
    localparam int SLVERR = 1;
    localparam int EITHER = 2;

    localparam int GROUP_START      = 0;
    localparam int GROUP_RELEASE    = 1;
    localparam int GROUP_REPORTED   = 2;
    localparam int GROUP_SETUP_EDGE = 3;
    localparam int GROUP_READY_EDGE = 6;
    localparam int GROUP_PCLK_STOP  = 9;
    localparam int GROUP_PRESET     = 10;
    localparam int GROUP_SHORT      = 11;
    localparam int GROUPS           = 12;

    // ------------------------------------------------------------------------
    // Clocks, resets and the units
    // ------------------------------------------------------------------------

    int          clk_half;
    int          clk_period;
    bit          clk_run;
    logic        clk;
    logic        pclk;
    logic        rst_n_pin;
    logic        presetn_pin;
    logic        core_rst_n;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        req;
    logic [9:0]  req_addr;
    logic        req_write;
    logic [11:0] req_wdata;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        ack_error;

    logic        cfg_enable;
    logic [7:0]  cfg_gates_m1;
    logic [11:0] cfg_batch_m1;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n_pin),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    apb_bridge u_bridge (
        .pclk        (pclk),
        .presetn     (presetn_pin),
        .core_rst_n  (rst_n_pin),
        .test_mode   (1'b0),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr[11:2]),
        .apb_pwdata  (apb_pwdata[11:0]),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .req         (req),
        .req_addr    (req_addr),
        .req_write   (req_write),
        .req_wdata   (req_wdata),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error)
    );

    csr u_csr (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (1'b0),
        .req           (req),
        .req_addr      (req_addr),
        .req_write     (req_write),
        .req_wdata     (req_wdata),
        .ack           (ack),
        .ack_rdata     (ack_rdata),
        .ack_error     (ack_error),
        .cfg_enable    (cfg_enable),
        .cfg_gates_m1  (cfg_gates_m1),
        .cfg_batch_m1  (cfg_batch_m1),
        .early_pulse   (1'b0),
        .overrun_pulse (1'b0),
        .dropped_pulse (1'b0),
        .batch_pulse   (1'b0),
        .batch_open    (1'b0),
        .fit_set       (1'b0),
        .fit_busy      (1'b0)
    );

    // clk starts with a rising edge when clk_run is set and parks low once
    // it is cleared, so a new period and phase can be set between cases.
    initial begin
        clk = 1'b0;
        forever begin
            wait (clk_run);
            clk = 1'b1;
            #(clk_half);
            clk = 1'b0;
            #(clk_half);
        end
    end

    // pclk parks low after a falling edge while pclk_stop is set, and rises
    // again at the moment pclk_stop is cleared.
    bit  pclk_stop;
    time pclk_stop_time;
    time pclk_rise_time;

    initial begin
        pclk = 1'b0;
        #3000;
        forever begin
            if (pclk_stop) begin
                pclk_stop_time = $time;
                wait (!pclk_stop);
            end else begin
                #(PCLK_PERIOD / 2);
            end
            pclk = 1'b1;
            #(PCLK_PERIOD / 2);
            pclk = 1'b0;
        end
    end

    always @(posedge pclk) begin
        pclk_rise_time = $time;
    end

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    int    errors;
    int    shown_errors;
    int    group;
    int    group_errors [GROUPS];
    int    group_cases [GROUPS];
    string case_name;
    bit    forcing;

    int count_release_okay;
    int count_release_error;
    int count_reported;
    int count_setup_edge [3];
    int count_ready_edge [3];
    int count_ready_okay;
    int count_ready_error;
    int count_force_held;
    int count_extra_ready [GROUPS];
    int count_stop_pulsed;
    int count_abandoned [GROUPS];
    int count_completed [GROUPS];
    int count_abandoned_strobe [GROUPS];

    time longest_answer;

    // Misses with presetn shorter than its minimum are labelled apart and
    // taken out of the error count at the end of their group, unless
    // +short_preset_errors=1 is given. The task is inlined at every call, so
    // it is kept this short. A larger main initial block is split by the
    // simulator, and the split code does not compile.
    bit    short_preset_errors;
    string error_label;

    task automatic fail(input string message);
        errors++;
        group_errors[group]++;
        if (errors <= shown_errors) begin
            $display("apb_reset_tb: %s at %0t: %s: %s", error_label, $time, case_name, message);
        end
    endtask

    // Core reset history on the pin
    time core_fall [$];
    time core_rise [$];

    always @(negedge rst_n_pin) begin
        core_fall.push_back($time);
    end

    always @(posedge rst_n_pin) begin
        core_rise.push_back($time);
    end

    // rst_n low at any moment of [t0, t1]
    function automatic bit core_low_within(input time t0, input time t1);
        foreach (core_fall[i]) begin
            time rise_time;
            rise_time = t1 + 1;
            foreach (core_rise[j]) begin
                if (core_rise[j] >= core_fall[i]) begin
                    rise_time = core_rise[j];
                    break;
                end
            end
            if (core_fall[i] <= t1 && rise_time > t0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit core_fall_between(input time t0, input time t1);
        foreach (core_fall[i]) begin
            if (core_fall[i] >= t0 && core_fall[i] <= t1) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // csr strobes, each owned by the latest access the master began. With
    // match_strobes set, the owner is the latest access of the same kind
    // and address instead, because the strobe of a read abandoned by presetn
    // can come after the next access has begun.
    int         access_id;
    int         case_first_id;
    bit         match_strobes;
    bit         access_write_of [int];
    logic [9:0] access_addr_of [int];
    time        strobe_time [$];
    int         strobe_owner [$];

    function automatic int strobe_owner_of(input logic write, input logic [9:0] addr);
        if (match_strobes) begin
            for (int id = access_id; id > case_first_id; id--) begin
                if (access_write_of[id] === write && access_addr_of[id] === addr) begin
                    return id;
                end
            end
        end
        return access_id;
    endfunction

    always @(posedge clk) begin
        if (core_rst_n === 1'b1 && u_csr.access === 1'b1) begin
            strobe_time.push_back($time);
            strobe_owner.push_back(strobe_owner_of(u_csr.req_write, u_csr.req_addr));
        end
    end

    time ready_rise;

    always @(posedge apb_pready) begin
        ready_rise = $time;
    end

    // Response outputs
    bit ready_before;

    always @(negedge pclk) begin
        if (apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
            fail("pslverr high with pready low");
        end
        if (apb_pready === 1'b1 && ready_before) begin
            if (forcing) begin
                count_extra_ready[group]++;
            end else begin
                fail("pready high for more than one cycle");
            end
        end else if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
            if (forcing) begin
                count_extra_ready[group]++;
            end else begin
                fail("pready outside an access phase");
            end
        end
        ready_before = (apb_pready === 1'b1);
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    task automatic wait_edges(input int count);
        repeat (count) @(posedge pclk);
        #1000;
    endtask

    // Called 1 ns after the pclk edge that begins the setup phase. It returns
    // 1 ns after the edge that ends the access, so a following call makes a
    // back-to-back access. A hung access keeps the bus in its access phase
    // until the next APB reset, so the bridge's own check of the master stays
    // quiet and the later cases still run. An access that sees presetn
    // asserted at an edge is abandoned, and the bus is idle 1 ns later.
    bit bus_held;
    bit preset_fell;

    always @(negedge presetn_pin) begin
        preset_fell = 1'b1;
    end

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit hung,
                              output bit abandoned, output time setup_time, output time end_time);
        int waited;
        int limit;
        setup_time  = $time - 1000;
        hung        = 1'b0;
        abandoned   = 1'b0;
        error       = 1'b0;
        rdata       = 'x;
        limit       = 3 * (CLK_BOUND * clk_period + PCLK_BOUND * PCLK_PERIOD) / PCLK_PERIOD + 20;
        preset_fell = 1'b0;

        access_id++;
        access_write_of[access_id] = write;
        access_addr_of[access_id]  = addr[11:2];
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = wdata;

        @(posedge pclk);
        #1000;
        apb_penable = 1'b1;

        waited = 0;
        forever begin
            @(posedge pclk);
            if (preset_fell || presetn_pin !== 1'b1) begin
                abandoned = 1'b1;
                break;
            end
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                break;
            end
            waited++;
            if (waited > limit) begin
                hung = 1'b1;
                break;
            end
        end
        end_time = $time;
        if (hung) begin
            bus_held = 1'b1;
            return;
        end

        #1000;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
    endtask

    // Strobe checks wait for the end of the case, because a request left
    // high can still reach the csr after its access has ended.
    int  pending_id [$];
    bit  pending_error [$];
    time pending_ready [$];
    bit  access_abandoned;

    // One access with its checks. expected is the outcome the case was built
    // for, and the rule below must agree with it.
    task automatic run_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [31:0] read_value, input int expected,
                              output bit error, output time ready_time);
        logic [31:0] rdata;
        bit          hung;
        time         setup_time;
        time         end_time;
        time         answer;
        time         bound;
        int          rule;

        error            = 1'b0;
        ready_time       = 0;
        access_abandoned = 1'b0;
        if (bus_held) begin
            return;
        end

        ready_rise = 0;
        apb_access(write, addr, wdata, rdata, error, hung, access_abandoned, setup_time, end_time);
        ready_time = ready_rise;
        if (access_abandoned) begin
            return;
        end
        if (hung) begin
            fail($sformatf("%s of %h set up at %0t never ended", write ? "write" : "read", addr, setup_time));
            return;
        end
        if (ready_rise <= setup_time + PCLK_PERIOD || ready_rise > end_time) begin
            fail($sformatf("no pready edge inside the access set up at %0t", setup_time));
            return;
        end

        // Answer time
        answer = ready_rise - (setup_time + PCLK_PERIOD);
        bound  = CLK_BOUND * clk_period + PCLK_BOUND * PCLK_PERIOD;
        if (answer > bound) begin
            fail($sformatf("%s of %h answered %0d ps after the setup phase, bound %0d ps",
                           write ? "write" : "read", addr, answer, bound));
        end
        if (answer > longest_answer) begin
            longest_answer = answer;
        end

        // Outcome rule from the rst_n history
        if (core_low_within(setup_time, ready_rise - PCLK_PERIOD)) begin
            rule = SLVERR;
        end else if (core_low_within(setup_time, ready_rise - 1)) begin
            rule = EITHER;
        end else begin
            rule = OKAY;
        end
        if (rule != expected) begin
            fail($sformatf("case timing gives outcome %0d, built for %0d (setup %0t, pready %0t)",
                           rule, expected, setup_time, ready_rise));
        end

        if (error) begin
            if (rule == OKAY) begin
                fail($sformatf("%s of %h ended with pslverr without a core reset (setup %0t, pready %0t)",
                               write ? "write" : "read", addr, setup_time, ready_rise));
            end
            if (!write && rdata !== 32'd0) begin
                fail($sformatf("read of %h with pslverr returned %h", addr, rdata));
            end
        end else begin
            if (rule == SLVERR) begin
                fail($sformatf("%s of %h completed without pslverr across a core reset (setup %0t, pready %0t)",
                               write ? "write" : "read", addr, setup_time, ready_rise));
            end
            if (!write && rdata !== read_value) begin
                fail($sformatf("read of %h returned %h, expected %h", addr, rdata, read_value));
            end
        end

        pending_id.push_back(access_id);
        pending_error.push_back(error);
        pending_ready.push_back(ready_rise);
    endtask

    // ------------------------------------------------------------------------
    // Case frame
    // ------------------------------------------------------------------------

    // Both resets are asserted, and clk is stopped and started again with
    // the new period so that its rising edges fall phase after the reference
    // pclk edge. presetn is released eight pclk cycles before that edge, and
    // rst_n lead before it. A non-zero core_pulse releases rst_n with presetn
    // and asserts it again for exactly that long.
    task automatic prepare(input int period, input int phase, input int lead, input int core_pulse,
                           output time reference);
        time edge_time;
        time start;
        time preset_release;
        time core_release;
        int  minimum;
        int  edges;

        @(posedge pclk);
        #1000;
        case_first_id = access_id;
        core_fall.delete();
        core_rise.delete();
        strobe_time.delete();
        strobe_owner.delete();
        pending_id.delete();
        pending_error.delete();
        pending_ready.delete();
        rst_n_pin   = 1'b0;
        presetn_pin = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        bus_held    = 1'b0;

        // New clk period
        clk_run = 1'b0;
        #(2 * clk_half + 1000);
        clk_half   = period / 2;
        clk_period = period;

        // Reset lengths: 60 ns and three cycles of the slower clock
        minimum = (period > PCLK_PERIOD) ? 3 * period : 3 * PCLK_PERIOD;
        if (minimum < 60000) begin
            minimum = 60000;
        end
        minimum += 1000;

        @(posedge pclk);
        edge_time      = $time;
        edges          = (1000 + period + minimum + PCLK_PERIOD - 1) / PCLK_PERIOD;
        preset_release = edge_time + edges * PCLK_PERIOD + 1000;
        reference      = preset_release - 1000 + 8 * PCLK_PERIOD;
        if (core_pulse > 0) begin
            reference += ((core_pulse + PCLK_PERIOD - 1) / PCLK_PERIOD + 4) * PCLK_PERIOD;
        end
        core_release = reference - lead;
        start        = reference + phase - ((reference + phase - edge_time - 1000) / period) * period;

        #(start - $time);
        clk_run = 1'b1;
        #(preset_release - $time);
        presetn_pin = 1'b1;

        if (core_pulse > 0) begin
            rst_n_pin = 1'b1;
            fork
                begin
                    #(core_release - core_pulse - $time);
                    rst_n_pin = 1'b0;
                    #(core_pulse);
                    rst_n_pin = 1'b1;
                end
            join_none
        end else begin
            fork
                begin
                    #(core_release - $time);
                    rst_n_pin = 1'b1;
                end
            join_none
        end
    endtask

    // Strobes and configuration at the end of a case
    task automatic finish_case(input logic [31:0] gates_value);
        wait fork;
        #(12 * clk_period);
        group_cases[group]++;

        foreach (pending_id[i]) begin
            int strobes;
            int late;
            strobes = 0;
            late    = 0;
            foreach (strobe_owner[j]) begin
                if (strobe_owner[j] == pending_id[i]) begin
                    strobes++;
                    if (!core_fall_between(strobe_time[j], pending_ready[i])) begin
                        late++;
                    end
                end
            end
            if (!pending_error[i] && strobes != 1) begin
                fail($sformatf("access %0d completed OKAY and reached the csr %0d times", i, strobes));
            end
            if (pending_error[i] && late != 0) begin
                fail($sformatf("access %0d ended with pslverr, but the csr took it after the core reset", i));
            end
        end

        if (cfg_gates_m1 !== gates_value[7:0]) begin
            fail($sformatf("GATES holds %h, expected %h", cfg_gates_m1, gates_value[7:0]));
        end
        forcing       = 1'b0;
        match_strobes = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Access after the release of rst_n
    // ------------------------------------------------------------------------

    // setup_edge counts pclk edges from the release, 0 being the last edge
    // before it, where rst_n is still low.
    task automatic release_case(input int period, input int phase, input int lead, input int core_pulse,
                                input int setup_edge, input bit with_write);
        time         reference;
        time         ready_time;
        bit          error;
        int          expected;
        logic [31:0] gates_value;

        case_name = $sformatf("clk %0d ps, phase %0d ps, release %0d ps before edge, setup at edge %0d, %s",
                              period, phase, lead, setup_edge, with_write ? "write and read" : "read");
        prepare(period, phase, lead, core_pulse, reference);
        #(reference + (setup_edge - 1) * PCLK_PERIOD + 1000 - $time);

        expected    = (setup_edge == 0) ? SLVERR : OKAY;
        gates_value = GATES_RESET;
        if (with_write) begin
            run_access(1'b1, ADDR_GATES, GATES_WRITE, 'x, expected, error, ready_time);
            if (expected == OKAY) begin
                gates_value = GATES_WRITE;
            end
            run_access(1'b0, ADDR_GATES, 32'd0, gates_value, OKAY, error, ready_time);
        end else begin
            run_access(1'b0, ADDR_GATES, 32'd0, GATES_RESET, expected, error, ready_time);
        end

        if (group == GROUP_RELEASE && expected == OKAY) begin
            count_release_okay++;
        end else if (group == GROUP_RELEASE) begin
            count_release_error++;
        end
        finish_case(gates_value);
    endtask

    // ------------------------------------------------------------------------
    // Core reset at the edge that ends a setup phase or raises pready
    // ------------------------------------------------------------------------

    // Way 1 and 2 give the two split resolutions of flops that sample a
    // falling reset sense at that edge. A released variable keeps the forced
    // value until its next assignment. The simulator drops the forced value
    // of req_q at the release, so both values are written again after it.
    task automatic force_split(input int way);
        logic       request;
        logic [1:0] state;
        request = (way == 1);
        state   = (way == 1) ? 2'd1 : 2'd2;

        force u_bridge.req_q   = request;
        force u_bridge.state_q = type(u_bridge.state_q)'(state);
        #1;
        release u_bridge.req_q;
        release u_bridge.state_q;
        u_bridge.req_q   = request;
        u_bridge.state_q = type(u_bridge.state_q)'(state);
        #1;
        if (u_bridge.req_q === request && u_bridge.state_q === state) begin
            count_force_held++;
        end else begin
            fail("forced split did not hold after release");
        end
    endtask

    // at_ready selects the edge that raises pready of an undisturbed read of
    // ID, found first with the same clock phases.
    task automatic edge_case(input int phase, input int way, input bit at_ready);
        time         reference;
        time         setup_time;
        time         fall_time;
        time         ready_time;
        time         ready_offset;
        bit          error;
        int          expected;

        ready_offset = PCLK_PERIOD;
        if (at_ready) begin
            case_name = $sformatf("clk %0d ps, phase %0d ps, undisturbed read of ID", FAST_CLK, phase);
            prepare(FAST_CLK, phase, 5000, 0, reference);
            setup_time = reference + 10 * PCLK_PERIOD;
            #(setup_time + 1000 - $time);
            run_access(1'b0, ADDR_ID, 32'd0, ID_VALUE, OKAY, error, ready_time);
            ready_offset = ready_time - setup_time;
            finish_case(GATES_RESET);
        end

        case_name = $sformatf("clk %0d ps, phase %0d ps, rst_n falls before the %s edge, way %s", FAST_CLK, phase,
                              at_ready ? "pready" : "setup end", (way == 0) ? "a" : (way == 1) ? "b" : "c");
        prepare(FAST_CLK, phase, 5000, 0, reference);
        setup_time = reference + 10 * PCLK_PERIOD;
        fall_time  = setup_time + ready_offset - 10;
        #(setup_time + 1000 - $time);

        fork
            begin
                #(fall_time - $time);
                rst_n_pin = 1'b0;
                #100000;
                rst_n_pin = 1'b1;
            end
            if (way != 0) begin
                #(fall_time + 11 - $time);
                forcing = 1'b1;
                force_split(way);
            end
        join_none

        expected = at_ready ? EITHER : SLVERR;
        run_access(1'b0, ADDR_ID, 32'd0, ID_VALUE, expected, error, ready_time);
        if (at_ready) begin
            if (ready_time != setup_time + ready_offset) begin
                fail($sformatf("pready rose at %0t, undisturbed read gave %0t", ready_time, setup_time + ready_offset));
            end
            if (error) begin
                count_ready_error++;
            end else begin
                count_ready_okay++;
            end
        end

        // Write and read 200 ns after the release
        #(fall_time + 100000 + 200000 - $time);
        forcing = 1'b0;
        wait_edges(1);
        run_access(1'b1, ADDR_GATES, GATES_WRITE, 'x, OKAY, error, ready_time);
        run_access(1'b0, ADDR_GATES, 32'd0, GATES_WRITE, OKAY, error, ready_time);

        if (at_ready) begin
            count_ready_edge[way]++;
        end else begin
            count_setup_edge[way]++;
        end
        finish_case(GATES_WRITE);
    endtask

    // ------------------------------------------------------------------------
    // pclk stopped between accesses
    // ------------------------------------------------------------------------

    // Variant 0 has no core reset in the stop. Variants 1, 2 and 3 pulse
    // rst_n for its minimum at the start of the stop, in its middle, and
    // ending 1 ns before pclk restarts. Variant 4 holds rst_n low over the
    // whole stop.
    task automatic stop_case(input int period, input int phase, input int stop_length, input int variant);
        time         reference;
        time         stop_start;
        time         restart;
        time         fall_time;
        time         rise_time;
        time         ready_time;
        bit          error;
        int          minimum;
        logic [31:0] written;
        logic [31:0] gates_value;

        case_name = $sformatf("clk %0d ps, phase %0d ps, pclk stopped %0d ns, variant %0d",
                              period, phase, stop_length / 1000, variant);
        prepare(period, phase, 5000, 0, reference);
        #(reference + 10 * PCLK_PERIOD + 1000 - $time);

        written = 32'h40 + 32'(group_cases[group] % 64);
        run_access(1'b1, ADDR_GATES, written, 'x, OKAY, error, ready_time);
        run_access(1'b0, ADDR_GATES, 32'd0, written, OKAY, error, ready_time);

        // Stop at the first falling edge after the access
        pclk_stop = 1'b1;
        @(negedge pclk);
        stop_start = $time;
        restart    = stop_start + stop_length;

        minimum = 3 * ((period > PCLK_PERIOD) ? period : PCLK_PERIOD);
        if (minimum < 60000) begin
            minimum = 60000;
        end
        case (variant)
            1: begin
                fall_time = stop_start + 1000;
                rise_time = fall_time + minimum;
            end
            2: begin
                fall_time = stop_start + (stop_length - minimum) / 2;
                rise_time = fall_time + minimum;
            end
            3: begin
                rise_time = restart - 1000;
                fall_time = rise_time - minimum;
            end
            4: begin
                fall_time = stop_start + 1000;
                rise_time = restart - 1000;
            end
            default: begin
                fall_time = 0;
                rise_time = 0;
            end
        endcase

        gates_value = written;
        if (variant != 0) begin
            gates_value = GATES_RESET;
            count_stop_pulsed++;
            fork
                begin
                    #(fall_time - $time);
                    rst_n_pin = 1'b0;
                    #(rise_time - fall_time);
                    rst_n_pin = 1'b1;
                end
            join_none
        end

        #(restart - $time);
        pclk_stop = 1'b0;
        #1000;
        if (pclk_rise_time != restart || pclk_stop_time != stop_start) begin
            fail($sformatf("pclk stopped at %0t and rose at %0t, planned %0t and %0t",
                           pclk_stop_time, pclk_rise_time, stop_start, restart));
        end

        run_access(1'b0, ADDR_GATES, 32'd0, gates_value, OKAY, error, ready_time);
        finish_case(gates_value);
    endtask

    // ------------------------------------------------------------------------
    // presetn during an access
    // ------------------------------------------------------------------------

    // A read of BATCH is cut by presetn, delay after its setup phase began.
    // The write and read of GATES begin at the first pclk edge after the
    // release. The delays avoid pclk rising edges for the fall and, with
    // every hold used, for the release.
    task automatic preset_case(input int period, input int phase, input int delay, input int hold);
        time         reference;
        time         setup_time;
        time         fall_time;
        time         ready_time;
        bit          error;
        int          read_id;
        int          read_strobes;
        bit          abandoned;

        case_name = $sformatf("clk %0d ps, phase %0d ps, presetn %0d ps after the setup of a read, held %0d ps",
                              period, phase, delay, hold);
        prepare(period, phase, 5000, 0, reference);
        match_strobes = 1'b1;
        setup_time    = reference + 10 * PCLK_PERIOD;
        fall_time     = setup_time + delay;
        #(setup_time + 1000 - $time);

        fork
            begin
                #(fall_time - $time);
                presetn_pin = 1'b0;
                #(hold);
                presetn_pin = 1'b1;
            end
        join_none

        run_access(1'b0, ADDR_BATCH, 32'd0, BATCH_RESET, OKAY, error, ready_time);
        read_id   = access_id;
        abandoned = access_abandoned;
        if (abandoned) begin
            count_abandoned[group]++;
        end else begin
            count_completed[group]++;
        end

        if ($time <= fall_time) begin
            #(fall_time + 1 - $time);
        end
        wait (presetn_pin === 1'b1);
        wait_edges(1);
        run_access(1'b1, ADDR_GATES, GATES_WRITE, 'x, OKAY, error, ready_time);
        run_access(1'b0, ADDR_GATES, 32'd0, GATES_WRITE, OKAY, error, ready_time);
        finish_case(GATES_WRITE);

        // Abandoned read and untouched BATCH
        read_strobes = 0;
        foreach (strobe_owner[i]) begin
            if (strobe_owner[i] == read_id) begin
                read_strobes++;
            end
        end
        if (read_strobes > 1) begin
            fail($sformatf("read of BATCH reached the csr %0d times", read_strobes));
        end
        if (abandoned && read_strobes == 1) begin
            count_abandoned_strobe[group]++;
        end
        if (cfg_batch_m1 !== BATCH_RESET[11:0]) begin
            fail($sformatf("BATCH holds %h, expected %h", cfg_batch_m1, BATCH_RESET[11:0]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    function automatic string ns_text(input time value);
        return $sformatf("%0.2f ns", real'(value) / 1000.0);
    endfunction

    function automatic string clk_text(input time value, input int period);
        return $sformatf("%0.2f", (real'(value) - real'(PCLK_BOUND * PCLK_PERIOD)) / real'(period));
    endfunction

    initial begin
        int only_period;

        errors               = 0;
        group                = GROUP_START;
        forcing              = 1'b0;
        access_id            = 0;
        ready_rise           = 0;
        ready_before         = 1'b0;
        count_release_okay   = 0;
        count_release_error  = 0;
        count_reported       = 0;
        count_ready_okay     = 0;
        count_ready_error    = 0;
        count_force_held     = 0;
        count_stop_pulsed    = 0;
        match_strobes        = 1'b0;
        case_first_id        = 0;
        preset_fell          = 1'b0;
        for (int i = 0; i < 3; i++) begin
            count_setup_edge[i] = 0;
            count_ready_edge[i] = 0;
        end
        for (int i = 0; i < GROUPS; i++) begin
            group_errors[i]           = 0;
            group_cases[i]            = 0;
            count_extra_ready[i]      = 0;
            count_abandoned[i]        = 0;
            count_completed[i]        = 0;
            count_abandoned_strobe[i] = 0;
        end
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        bus_held    = 1'b0;
        case_name   = "start";

        only_period  = 0;
        shown_errors = 40;
        void'($value$plusargs("clk_period=%d", only_period));
        void'($value$plusargs("shown_errors=%d", shown_errors));
        short_preset_errors = 1'b0;
        void'($value$plusargs("short_preset_errors=%d", short_preset_errors));
        error_label         = "ERROR";

        // With a two-state start the synchronized resets could begin low and
        // never fall, so they are held high until the pins fall.
        clk_half   = FAST_CLK / 2;
        clk_period = FAST_CLK;
        clk_run    = 1'b1;
        force core_rst_n            = 1'b1;
        force u_bridge.bridge_rst_n = 1'b1;
        rst_n_pin   = 1'b1;
        presetn_pin = 1'b1;
        #500;
        rst_n_pin   = 1'b0;
        presetn_pin = 1'b0;
        release core_rst_n;
        release u_bridge.bridge_rst_n;
        #100000;
        rst_n_pin   = 1'b1;
        presetn_pin = 1'b1;
        wait_edges(10);

        // Reported case
        group          = GROUP_REPORTED;
        longest_answer = 0;
        release_case(20000, 1000, 200, 280000, 1, 1'b0);
        count_reported++;
        $display("apb_reset_tb: reported case, longest answer %s", ns_text(longest_answer));

        // Release sweep
        group = GROUP_RELEASE;
        foreach (CLK_PERIODS[p]) begin
            int period;
            period = CLK_PERIODS[p];
            if (only_period != 0 && period != only_period) begin
                continue;
            end
            longest_answer = 0;
            for (int phase_step = 0; phase_step < PHASES; phase_step++) begin
                for (int release_step = 0; release_step < RELEASES; release_step++) begin
                    for (int setup_edge = 0; setup_edge <= SETUP_EDGES; setup_edge++) begin
                        for (int with_write = 0; with_write < 2; with_write++) begin
                            release_case(period, 500 + phase_step * period / PHASES, 200 + release_step * 2500, 0,
                                         setup_edge, with_write[0]);
                        end
                    end
                end
            end
            $display("apb_reset_tb: clk %0d ps, longest answer %s, (t - %0d Tpclk)/Tclk = %s, bound %0d Tclk + %0d Tpclk",
                     period, ns_text(longest_answer), PCLK_BOUND, clk_text(longest_answer, period),
                     CLK_BOUND, PCLK_BOUND);
        end

        // Split resolutions at the setup end and at the pready edge
        for (int at_ready = 0; at_ready < 2; at_ready++) begin
            for (int way = 0; way < 3; way++) begin
                group          = (at_ready ? GROUP_READY_EDGE : GROUP_SETUP_EDGE) + way;
                longest_answer = 0;
                for (int phase_step = 0; phase_step < PHASES; phase_step++) begin
                    edge_case(500 + phase_step * FAST_CLK / PHASES, way, at_ready[0]);
                end
                $display("apb_reset_tb: %s edge way %s, longest answer %s, (t - %0d Tpclk)/Tclk = %s, extra pready cycles %0d",
                         at_ready ? "pready" : "setup end", (way == 0) ? "a" : (way == 1) ? "b" : "c",
                         ns_text(longest_answer), PCLK_BOUND, clk_text(longest_answer, FAST_CLK), count_extra_ready[group]);
            end
        end

        // pclk stops and presetn in a read
        stop_group_run = 1'b1;
        wait (stop_group_done);
        preset_group_run = 1'b1;
        wait (preset_group_done);

        // Summary
        $display("apb_reset_tb: release cases %0d OKAY, %0d SLVERR, reported case %0d",
                 count_release_okay, count_release_error, count_reported);
        $display("apb_reset_tb: setup end edge cases %0d %0d %0d, pready edge cases %0d %0d %0d (%0d OKAY, %0d SLVERR)",
                 count_setup_edge[0], count_setup_edge[1], count_setup_edge[2],
                 count_ready_edge[0], count_ready_edge[1], count_ready_edge[2], count_ready_okay, count_ready_error);
        $display("apb_reset_tb: forced splits held %0d", count_force_held);
        $display("apb_reset_tb: errors by group: start %0d, release %0d/%0d cases, reported %0d/%0d",
                 group_errors[GROUP_START], group_errors[GROUP_RELEASE], group_cases[GROUP_RELEASE],
                 group_errors[GROUP_REPORTED], group_cases[GROUP_REPORTED]);
        $display("apb_reset_tb: errors by group: setup end a %0d, b %0d, c %0d, pready a %0d, b %0d, c %0d",
                 group_errors[GROUP_SETUP_EDGE], group_errors[GROUP_SETUP_EDGE + 1],
                 group_errors[GROUP_SETUP_EDGE + 2], group_errors[GROUP_READY_EDGE],
                 group_errors[GROUP_READY_EDGE + 1], group_errors[GROUP_READY_EDGE + 2]);

        if (count_release_okay == 0 || count_release_error == 0 || count_reported == 0
            || count_setup_edge[0] == 0 || count_setup_edge[1] == 0 || count_setup_edge[2] == 0
            || count_ready_edge[0] == 0 || count_ready_edge[1] == 0 || count_ready_edge[2] == 0
            || count_force_held == 0) begin
            fail("a required case was not reached");
        end

        if (errors == 0) begin
            $display("apb_reset_tb: PASS");
        end else begin
            $error("apb_reset_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    // The two groups below run in processes of their own, started in turn
    // by the sequence above, to keep the main initial block under the size
    // at which the simulator splits it.
    bit stop_group_run;
    bit stop_group_done;
    bit preset_group_run;
    bit preset_group_done;

    initial begin
        wait (stop_group_run);

        // pclk stops
        group = GROUP_PCLK_STOP;
        foreach (STOP_CLKS[p]) begin
            int period;
            period         = STOP_CLKS[p];
            longest_answer = 0;
            for (int phase_step = 0; phase_step < STOP_PHASES; phase_step++) begin
                foreach (STOP_LENGTHS[l]) begin
                    for (int variant = 0; variant < STOP_VARIANTS; variant++) begin
                        stop_case(period, 500 + phase_step * period / STOP_PHASES, STOP_LENGTHS[l], variant);
                    end
                end
            end
            $display("apb_reset_tb: pclk stop, clk %0d ps, longest answer %s, (t - %0d Tpclk)/Tclk = %s",
                     period, ns_text(longest_answer), PCLK_BOUND, clk_text(longest_answer, period));
        end

        // Stop summary
        if (group_cases[GROUP_PCLK_STOP] != STOP_CASES || count_stop_pulsed == 0) begin
            fail("a required pclk stop case was not reached");
        end
        $display("apb_reset_tb: pclk stop cases %0d of %0d (%0d with rst_n pulsed), errors %0d",
                 group_cases[GROUP_PCLK_STOP], STOP_CASES, count_stop_pulsed, group_errors[GROUP_PCLK_STOP]);
        stop_group_done = 1'b1;
    end

    initial begin
        string short_note;

        wait (preset_group_run);

        // presetn in a read, minimum hold and 60 ns
        for (int short_hold = 0; short_hold < 2; short_hold++) begin
            group       = short_hold ? GROUP_SHORT : GROUP_PRESET;
            error_label = "ERROR";
            if (short_hold && !short_preset_errors) begin
                error_label = "outside the minimum";
            end
            foreach (PRESET_CLKS[p]) begin
                int period;
                int hold;
                period         = PRESET_CLKS[p];
                hold           = short_hold ? PRESET_SHORT : 3 * period;
                longest_answer = 0;
                for (int phase_step = 0; phase_step < PRESET_PHASES; phase_step++) begin
                    for (int step = 0; step < PRESET_DELAYS; step++) begin
                        preset_case(period, 500 + phase_step * period / PRESET_PHASES,
                                    PRESET_FIRST + step * PRESET_STEP, hold);
                    end
                end
                $display("apb_reset_tb: presetn held %0d ns, clk %0d ps, longest answer %s, (t - %0d Tpclk)/Tclk = %s",
                         hold / 1000, period, ns_text(longest_answer), PCLK_BOUND, clk_text(longest_answer, period));
            end
        end

        // presetn summary
        error_label = "ERROR";
        if (!short_preset_errors) begin
            errors -= group_errors[GROUP_SHORT];
        end
        group = GROUP_PRESET;
        if (group_cases[GROUP_PRESET] != PRESET_CASES || count_abandoned[GROUP_PRESET] == 0) begin
            fail("a required presetn case was not reached");
        end
        group = GROUP_SHORT;
        if (group_cases[GROUP_SHORT] != PRESET_CASES || count_abandoned[GROUP_SHORT] == 0) begin
            fail("a required 60 ns presetn case was not reached");
        end
        $display("apb_reset_tb: presetn cases %0d of %0d (reads %0d abandoned, %0d of them taken by the csr, %0d completed), errors %0d",
                 group_cases[GROUP_PRESET], PRESET_CASES, count_abandoned[GROUP_PRESET],
                 count_abandoned_strobe[GROUP_PRESET], count_completed[GROUP_PRESET], group_errors[GROUP_PRESET]);
        if (short_preset_errors) begin
            short_note = "counted as errors";
        end else begin
            short_note = "outside the minimum and not counted";
        end
        $display("apb_reset_tb: presetn 60 ns cases %0d of %0d (reads %0d abandoned, %0d completed), misses %0d, %s",
                 group_cases[GROUP_SHORT], PRESET_CASES, count_abandoned[GROUP_SHORT], count_completed[GROUP_SHORT],
                 group_errors[GROUP_SHORT], short_note);

        preset_group_done = 1'b1;
    end

endmodule
