// ----------------------------------------------------------------------------
// apb_csr_tb.sv
// APB bridge and csr with resets in every phase
// ----------------------------------------------------------------------------

module apb_csr_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam int ACCESSES = 3000;
    localparam int TIMEOUT  = 400;

    // ------------------------------------------------------------------------
    // Clocks, resets and the units
    // ------------------------------------------------------------------------

    int          clk_half;
    int          pclk_half;
    int          pclk_period;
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
    logic [3:0]  pulse;
    logic        batch_open;
    logic        fit_set;
    logic        fit_busy;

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
        .early_pulse   (pulse[0]),
        .overrun_pulse (pulse[1]),
        .dropped_pulse (pulse[2]),
        .batch_pulse   (pulse[3]),
        .batch_open    (batch_open),
        .fit_set       (fit_set),
        .fit_busy      (fit_busy)
    );

    // Random periods and phases
    initial begin
        clk_half    = $urandom_range(4200, 4275);
        pclk_half   = $urandom_range(9950, 10050);
        pclk_period = 2 * pclk_half;
        clk         = 1'b0;
        pclk        = 1'b0;
        #($urandom_range(1000, 2 * clk_half));
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #($urandom_range(1000, 20000));
        forever #(pclk_half) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    int  errors;
    int  accesses_done;
    int  count_core_error;
    int  count_short_pulse;
    int  count_unmapped;
    int  count_abandoned;
    int  count_after_core_reset;
    int  count_after_preset;
    int  count_during_reset;
    int  count_clear_lost;
    int  count_saturated;
    int  count_late_reset_ok;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("apb_csr_tb: ERROR at %0t: %s", $time, message);
        end
    endtask

    // Core reset intervals on the pin
    time core_fall [$];
    time core_rise [$];

    always @(negedge rst_n_pin) begin
        core_fall.push_back($time);
    end

    always @(posedge rst_n_pin) begin
        core_rise.push_back($time);
    end

    function automatic bit core_low_between(input time t0, input time t1);
        foreach (core_fall[i]) begin
            time rise_time;
            rise_time = $time;
            foreach (core_rise[j]) begin
                if (core_rise[j] >= core_fall[i]) begin
                    rise_time = core_rise[j];
                    break;
                end
            end
            if (core_fall[i] <= t1 && rise_time >= t0) begin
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

    time ready_rise;

    always @(posedge apb_pready) begin
        ready_rise = $time;
    end

    // ------------------------------------------------------------------------
    // Register model in clk
    // ------------------------------------------------------------------------

    logic        model_ctrl;
    logic [7:0]  model_gates;
    logic [11:0] model_batch;
    logic [31:0] model_counter [4];
    logic [9:0]  current_addr;
    logic        current_write;
    logic [31:0] current_wdata;
    logic [31:0] snapshot;
    time         strobe_time [$];
    bit          hold_pulses;

    function automatic logic [31:0] model_read(input logic [9:0] word);
        case (word)
            10'd0:   return {31'd0, model_ctrl};
            10'd1:   return {24'd0, model_gates};
            10'd2:   return {20'd0, model_batch};
            10'd3:   return {29'd0, batch_open, fit_set, fit_busy};
            10'd4:   return model_counter[0];
            10'd5:   return model_counter[1];
            10'd6:   return model_counter[2];
            10'd7:   return model_counter[3];
            10'd8:   return 32'h5456_0008;
            default: return 32'd0;
        endcase
    endfunction

    task automatic model_reset();
        model_ctrl  = 1'b0;
        model_gates = 8'hFF;
        model_batch = 12'h0FF;
        for (int i = 0; i < 4; i++) begin
            model_counter[i] = 32'd0;
        end
    endtask

    always @(negedge rst_n_pin) begin
        model_reset();
    end

    // The strobe only gives the cycle of the access. Address and data come
    // from the master's own record.
    always @(posedge clk) begin
        if (core_rst_n === 1'b1) begin
            logic [3:0] clear;
            clear = '0;
            if (u_csr.access === 1'b1) begin
                strobe_time.push_back($time);
                snapshot = model_read(current_addr);
                if (current_write) begin
                    case (current_addr)
                        10'd0:   model_ctrl  = current_wdata[0];
                        10'd1:   model_gates = current_wdata[7:0];
                        10'd2:   model_batch = current_wdata[11:0];
                        10'd4:   clear[0] = 1'b1;
                        10'd5:   clear[1] = 1'b1;
                        10'd6:   clear[2] = 1'b1;
                        10'd7:   clear[3] = 1'b1;
                        default: ;
                    endcase
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (clear[i]) begin
                    model_counter[i] = 32'd0;
                    if (pulse[i]) begin
                        count_clear_lost++;
                    end
                end else if (pulse[i] && model_counter[i] != 32'hFFFF_FFFF) begin
                    model_counter[i] = model_counter[i] + 32'd1;
                end
            end
        end
    end

    // Configuration outputs follow the model
    bit checking;

    always @(negedge clk) begin
        if (checking && rst_n_pin === 1'b1 && core_rst_n === 1'b1) begin
            if (cfg_enable !== model_ctrl || cfg_gates_m1 !== model_gates || cfg_batch_m1 !== model_batch) begin
                fail($sformatf("cfg outputs %b %h %h, expected %b %h %h", cfg_enable, cfg_gates_m1, cfg_batch_m1,
                               model_ctrl, model_gates, model_batch));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Front end stimulus
    // ------------------------------------------------------------------------

    int pulse_rate;

    always @(negedge clk) begin
        for (int i = 0; i < 4; i++) begin
            pulse[i] <= !hold_pulses && ($urandom_range(99) < pulse_rate);
        end
        if ($urandom_range(99) == 0) begin
            batch_open <= $urandom_range(1);
            fit_set    <= $urandom_range(1);
            fit_busy   <= $urandom_range(1);
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    bit preset_fell;

    // Bus changes 1 ns after a pclk edge
    task automatic wait_edges(input int count);
        repeat (count) @(posedge pclk);
        #1000;
    endtask

    always @(negedge presetn_pin) begin
        preset_fell = 1'b1;
    end

    // Called 1 ns after the pclk edge that begins the setup phase. It returns
    // 1 ns after the edge that ends the access, so a following call makes a
    // back-to-back access.
    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit abandoned,
                              output time setup_time, output time end_time);
        int waited;
        setup_time  = $time - 1000;
        abandoned   = 1'b0;
        error       = 1'b0;
        rdata       = 'x;
        preset_fell = 1'b0;

        current_addr  = addr[11:2];
        current_write = write;
        current_wdata = wdata;
        apb_psel      = 1'b1;
        apb_penable   = 1'b0;
        apb_pwrite    = write;
        apb_paddr     = addr;
        apb_pwdata    = wdata;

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
            if (waited > TIMEOUT) begin
                fail($sformatf("access to %h hangs", addr));
                break;
            end
        end
        end_time = $time;

        #1000;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'bx;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;
    endtask

    // Outcome of one access against the reset history and the model
    task automatic check_access(input bit write, input logic [11:0] addr, input logic [31:0] rdata,
                                input bit error, input time setup_time, input time end_time);
        bit  mapped;
        bit  may_fail;
        bit  must_fail;
        int  strobes;
        time last_strobe;

        mapped    = (addr[11:2] <= 10'd8);
        may_fail  = core_low_between(setup_time - 1000, ready_rise);
        must_fail = core_low_between(setup_time + 1000, ready_rise - pclk_period - 1000);

        strobes     = 0;
        last_strobe = 0;
        foreach (strobe_time[i]) begin
            if (strobe_time[i] >= setup_time && strobe_time[i] <= end_time) begin
                strobes++;
                last_strobe = strobe_time[i];
            end
        end

        if (error) begin
            if (!may_fail && mapped) begin
                fail($sformatf("pslverr on %h without a core reset", addr));
            end
            if (!write && rdata !== 32'd0) begin
                fail($sformatf("read of %h with pslverr returned %h", addr, rdata));
            end
            if (!mapped) begin
                count_unmapped++;
                if (strobes > 1 || (strobes == 0 && !may_fail)) begin
                    fail($sformatf("unmapped access to %h reached the csr %0d times", addr, strobes));
                end
            end else begin
                count_core_error++;
                if (strobes != 0 && !core_fall_between(last_strobe, end_time)) begin
                    fail($sformatf("access to %h failed on a core reset, but the csr took it after that reset", addr));
                end
            end
        end else begin
            if (must_fail) begin
                fail($sformatf("access to %h completed without pslverr across a core reset", addr));
            end
            if (!mapped && !may_fail) begin
                fail($sformatf("unmapped access to %h completed without pslverr", addr));
            end
            if (strobes != 1) begin
                fail($sformatf("access to %h reached the csr %0d times", addr, strobes));
            end else if (!write && rdata !== snapshot) begin
                fail($sformatf("read of %h returned %h, expected %h", addr, rdata, snapshot));
            end
            if (may_fail) begin
                count_late_reset_ok++;
            end
        end
    endtask

    // One access with its checks
    task automatic run_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit          error;
        bit          abandoned;
        time         setup_time;
        time         end_time;

        apb_access(write, addr, wdata, rdata, error, abandoned, setup_time, end_time);
        accesses_done++;
        if (abandoned) begin
            count_abandoned++;
        end else begin
            check_access(write, addr, rdata, error, setup_time, end_time);
        end
    endtask

    function automatic logic [11:0] random_address();
        if ($urandom_range(99) < 80) begin
            return {$urandom_range(8), 2'(unsigned'($urandom_range(3)))};
        end
        return 12'($urandom);
    endfunction

    // Read of every register
    task automatic read_all();
        for (int word = 0; word <= 9; word++) begin
            wait_edges(1);
            run_access(1'b0, 12'(word * 4), 32'd0);
        end
    endtask

    // Wait for both resets to be released and settle
    task automatic settle();
        wait (rst_n_pin === 1'b1 && presetn_pin === 1'b1);
        wait_edges(6);
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    // Core reset pulse at a random point of the access
    task automatic core_reset_during_access();
        int delay;
        int length;
        delay = $urandom_range(0, 16 * pclk_period);
        if ($urandom_range(1)) begin
            length = $urandom_range(1000, pclk_period - 1000);
            count_short_pulse++;
        end else begin
            length = $urandom_range(60000, 200000);
        end
        fork
            begin
                #(delay);
                rst_n_pin = 1'b0;
                #(length);
                rst_n_pin = 1'b1;
            end
        join_none
        wait_edges(1);
        run_access($urandom_range(1), random_address(), $urandom);
        wait fork;
        settle();
    endtask

    // APB reset at a random point of the access, sometimes with the core
    task automatic preset_during_access(input bit with_core);
        int delay;
        int length;
        delay  = $urandom_range(0, 16 * pclk_period);
        length = $urandom_range(60000, 200000);
        fork
            begin
                #(delay);
                presetn_pin = 1'b0;
                if (with_core) begin
                    rst_n_pin = 1'b0;
                end
                #(length);
                presetn_pin = 1'b1;
                if (with_core) begin
                    #($urandom_range(0, 2 * pclk_period));
                    rst_n_pin = 1'b1;
                end
            end
        join_none
        wait_edges(1);
        run_access($urandom_range(1), random_address(), $urandom);
        wait fork;
        settle();
    endtask

    // Access whose setup phase is the first pclk cycle after a reset ends
    task automatic access_after_reset(input int which);
        if (which != 1) begin
            rst_n_pin = 1'b0;
        end
        if (which != 0) begin
            presetn_pin = 1'b0;
        end
        #($urandom_range(60000, 120000));
        rst_n_pin   = 1'b1;
        presetn_pin = 1'b1;
        wait_edges(1);
        if (which != 1) begin
            count_after_core_reset++;
        end
        if (which != 0) begin
            count_after_preset++;
        end
        run_access($urandom_range(1), {$urandom_range(8), 2'b00}, $urandom);
        settle();
    endtask

    // Access entirely inside a long core reset
    task automatic access_during_core_reset();
        rst_n_pin = 1'b0;
        #($urandom_range(1000, 40000));
        wait_edges(1);
        count_during_reset++;
        run_access($urandom_range(1), {$urandom_range(8), 2'b00}, $urandom);
        #($urandom_range(1000, 40000));
        rst_n_pin = 1'b1;
        settle();
    endtask

    // Counter forced close to the top, counted up to it and cleared
    task automatic counter_saturation(input int index);
        logic [11:0] addr;
        addr        = 12'(16 + 4 * index);
        hold_pulses = 1'b1;
        repeat (3) @(negedge clk);
        case (index)
            0: force u_csr.g_counter[0].count_q = 32'hFFFF_FFF0;
            1: force u_csr.g_counter[1].count_q = 32'hFFFF_FFF0;
            2: force u_csr.g_counter[2].count_q = 32'hFFFF_FFF0;
            default: force u_csr.g_counter[3].count_q = 32'hFFFF_FFF0;
        endcase
        model_counter[index] = 32'hFFFF_FFF0;
        @(negedge clk);
        case (index)
            0: release u_csr.g_counter[0].count_q;
            1: release u_csr.g_counter[1].count_q;
            2: release u_csr.g_counter[2].count_q;
            default: release u_csr.g_counter[3].count_q;
        endcase
        hold_pulses = 1'b0;
        pulse_rate  = 90;
        repeat (60) @(posedge clk);
        wait_edges(1);
        run_access(1'b0, addr, 32'd0);
        if (model_counter[index] == 32'hFFFF_FFFF) begin
            count_saturated++;
        end
        wait_edges(1);
        run_access(1'b1, addr, $urandom);
        wait_edges(1);
        run_access(1'b0, addr, 32'd0);
        pulse_rate = 20;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        errors                 = 0;
        accesses_done          = 0;
        count_core_error       = 0;
        count_short_pulse      = 0;
        count_unmapped         = 0;
        count_abandoned        = 0;
        count_after_core_reset = 0;
        count_after_preset     = 0;
        count_during_reset     = 0;
        count_clear_lost       = 0;
        count_saturated        = 0;
        count_late_reset_ok    = 0;
        hold_pulses            = 1'b0;
        checking               = 1'b0;
        pulse_rate             = 20;
        pulse                  = '0;
        batch_open             = 1'b0;
        fit_set                = 1'b0;
        fit_busy               = 1'b0;
        apb_psel               = 1'b0;
        apb_penable            = 1'b0;
        apb_pwrite             = 1'b0;
        apb_paddr              = '0;
        apb_pwdata             = '0;
        ready_rise             = 0;
        current_addr           = '0;
        current_write          = 1'b0;
        current_wdata          = '0;
        model_reset();

        // With a random two-state start the synchronized resets could begin
        // low and never fall, so they are held high until the pins fall.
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
        settle();
        checking = 1'b1;

        $display("apb_csr_tb: clk half period %0d ps, pclk half period %0d ps", clk_half, pclk_half);

        // Reset values
        read_all();

        for (int n = 0; n < ACCESSES; n++) begin
            int choice;
            choice = $urandom_range(99);
            if (n % 500 == 0) begin
                pulse_rate = $urandom_range(0, 60);
            end
            if (choice < 60) begin
                if (choice < 30) begin
                    wait_edges($urandom_range(1, 3));
                end
                run_access($urandom_range(1), random_address(), $urandom);
            end else if (choice < 75) begin
                core_reset_during_access();
            end else if (choice < 82) begin
                preset_during_access(1'b0);
            end else if (choice < 85) begin
                preset_during_access(1'b1);
            end else if (choice < 94) begin
                access_after_reset($urandom_range(2));
            end else if (choice < 97) begin
                access_during_core_reset();
            end else begin
                read_all();
            end
        end

        for (int i = 0; i < 4; i++) begin
            counter_saturation(i);
        end
        read_all();

        $display("apb_csr_tb: %0d accesses, %0d core reset errors (%0d short pulses), %0d unmapped, %0d abandoned",
                 accesses_done, count_core_error, count_short_pulse, count_unmapped, count_abandoned);
        $display("apb_csr_tb: after core reset %0d, after APB reset %0d, during core reset %0d, late core reset %0d",
                 count_after_core_reset, count_after_preset, count_during_reset, count_late_reset_ok);
        $display("apb_csr_tb: counts lost to a clear %0d, counters saturated %0d", count_clear_lost, count_saturated);

        if (count_core_error == 0 || count_short_pulse == 0 || count_unmapped == 0 || count_abandoned == 0
            || count_after_core_reset == 0 || count_after_preset == 0 || count_during_reset == 0
            || count_clear_lost == 0 || count_saturated != 4) begin
            fail("a required case was not reached");
        end

        if (errors == 0) begin
            $display("apb_csr_tb: PASS");
        end else begin
            $error("apb_csr_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
