// ----------------------------------------------------------------------------
// frontend_lanes_tb.sv
// Front end, products, gate sums and lanes against a model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module frontend_lanes_tb #(
    parameter int LAGS = 8
);

    localparam int LANES = LAGS / 2;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        smp_valid = 1'b0;
    logic        smp_sos = 1'b0;
    logic [9:0]  smp_i = '0;
    logic [9:0]  smp_q = '0;
    logic        cfg_enable = 1'b0;
    logic [7:0]  cfg_gates_m1 = 8'd3;
    logic [11:0] cfg_batch_m1 = 12'd2;
    logic        fit_busy = 1'b0;
    logic        fit_rd_en = 1'b0;
    logic [3:0]  fit_rd_lag = '0;
    logic [7:0]  fit_rd_gate = '0;

    logic                   core_rst_n;
    logic                   early_pulse;
    logic                   overrun_pulse;
    logic                   dropped_pulse;
    logic                   batch_pulse;
    logic                   batch_open;
    logic                   fit_set;
    logic                   fit_start;
    logic [8:0]             fit_gates;
    logic [LANES-1:0][63:0] fit_rd_data;

    logic [LAGS-1:0][9:0]  history_i;
    logic [LAGS-1:0][9:0]  history_q;
    logic                  sample_valid;
    logic                  sample_first;
    logic                  sample_last;
    logic                  tag_load;
    logic                  product_even_valid;
    logic                  product_odd_valid;
    logic [7:0]            lane_gate;
    logic                  lane_write_only;
    logic [LAGS-1:0][20:0] product_re;
    logic [LAGS-1:0][20:0] product_im;
    logic [LAGS-1:0]       sum_valid;
    logic [LAGS-1:0][19:0] sum_re;
    logic [LAGS-1:0][19:0] sum_im;

    always #4.235 clk = ~clk;

    reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    sample_frontend #(
        .LAGS (LAGS)
    ) u_frontend (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .smp_valid          (smp_valid),
        .smp_sos            (smp_sos),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .cfg_enable         (cfg_enable),
        .cfg_gates_m1       (cfg_gates_m1),
        .cfg_batch_m1       (cfg_batch_m1),
        .early_pulse        (early_pulse),
        .overrun_pulse      (overrun_pulse),
        .dropped_pulse      (dropped_pulse),
        .batch_pulse        (batch_pulse),
        .batch_open         (batch_open),
        .fit_set            (fit_set),
        .history_i          (history_i),
        .history_q          (history_q),
        .sample_valid       (sample_valid),
        .sample_first       (sample_first),
        .sample_last        (sample_last),
        .tag_load           (tag_load),
        .product_even_valid (product_even_valid),
        .product_odd_valid  (product_odd_valid),
        .lane_gate          (lane_gate),
        .lane_write_only    (lane_write_only),
        .fit_busy           (fit_busy),
        .fit_start          (fit_start),
        .fit_gates          (fit_gates)
    );

    for (genvar k = 0; k < LANES; k++) begin : g_multiplier
        logic [20:0] re;
        logic [20:0] im;

        lag_multiplier u_multiplier (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .sample_valid (sample_valid),
            .current_i    (history_i[0]),
            .current_q    (history_q[0]),
            .even_i       (history_i[2*k]),
            .even_q       (history_q[2*k]),
            .odd_i        (history_i[2*k+1]),
            .odd_q        (history_q[2*k+1]),
            .product_re   (re),
            .product_im   (im)
        );

        assign product_re[2*k]   = re;
        assign product_im[2*k]   = im;
        assign product_re[2*k+1] = re;
        assign product_im[2*k+1] = im;
    end

    for (genvar l = 0; l < LAGS; l++) begin : g_accumulator
        gate_accumulator u_accumulator (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .test_mode     (test_mode),
            .tag_load      (tag_load),
            .sample_first  (sample_first),
            .sample_last   (sample_last),
            .product_valid (l % 2 == 1 ? product_odd_valid : product_even_valid),
            .product_re    (product_re[l]),
            .product_im    (product_im[l]),
            .sum_valid     (sum_valid[l]),
            .sum_re        (sum_re[l]),
            .sum_im        (sum_im[l])
        );
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        lane #(
            .INDEX (k)
        ) u_lane (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .test_mode      (test_mode),
            .fit_set        (fit_set),
            .sum_even_valid (sum_valid[2*k]),
            .sum_odd_valid  (sum_valid[2*k+1]),
            .sum_even_re    (sum_re[2*k]),
            .sum_even_im    (sum_im[2*k]),
            .sum_odd_re     (sum_re[2*k+1]),
            .sum_odd_im     (sum_im[2*k+1]),
            .gate           (lane_gate),
            .write_only     (lane_write_only),
            .fit_rd_en      (fit_rd_en),
            .fit_rd_lag     (fit_rd_lag),
            .fit_rd_gate    (fit_rd_gate),
            .fit_rd_data    (fit_rd_data[k])
        );
    end

    // ------------------------------------------------------------------------
    // Model state
    // ------------------------------------------------------------------------

    // Cycle 0 begins at the first rising edge with rst_n high.
    int cycle = -1;
    int errors = 0;
    int checks = 0;

    // Port values of this cycle and the one before
    bit       last_valid;
    bit       last_sos;
    int       last_i;
    int       last_q;
    bit       prior_valid;
    bit       prior_sos;
    int       prior_i;
    int       prior_q;

    bit       taken_last;
    bit       shot_active;
    bit       first_shot;
    bit       model_batch_open;
    int       shot_index;
    int       sample_number;
    int       gates;
    int       batch_length;
    int       covered;
    int       model_fit_set;

    int       shot_i [$];
    int       shot_q [$];
    longint   gate_re [LAGS];
    longint   gate_im [LAGS];

    int       memory_re [2][LAGS][256];
    int       memory_im [2][LAGS][256];

    // Expected events by cycle
    bit       expect_dropped [int];
    bit       expect_early [int];
    bit       expect_batch [int];
    bit       expect_overrun [int];
    int       check_count [int];

    // Counts of exercised cases
    int       count_dropped;
    int       count_early;
    int       count_batches;
    int       count_overruns;
    int       count_empty;
    int       count_discarded;
    int       count_words;
    int       count_full;
    int       count_disabled_end;

    function automatic longint round_sum(longint total);
        return (total + 16) >>> 5;
    endfunction

    function automatic int signed10(int value);
        return value >= 512 ? value - 1024 : value;
    endfunction

    // Batch end at arrival cycle t, checked in t + 16
    task automatic end_batch(int arrival, int count);
        check_count[arrival + 16] = count;
    endtask

    task automatic finish_shot(int completed);
        if (first_shot || completed < covered)
            covered = completed;
    endtask

    // One arrival cycle, taken in the cycle after it with the settings of
    // that cycle, as the port registers delay it
    task automatic model_arrival(int arrival);
        bit taken;
        bit last_shot;
        bit ended;

        taken = prior_valid && !taken_last && arrival >= 1;
        if (prior_valid && taken_last && arrival >= 1) begin
            expect_dropped[arrival + 2] = 1'b1;
            count_dropped++;
        end
        taken_last = taken;
        if (!taken)
            return;

        if (prior_sos) begin
            ended = 1'b0;
            last_shot = shot_index == batch_length - 1;
            if (shot_active) begin
                expect_early[arrival + 2] = 1'b1;
                count_early++;
                finish_shot(sample_number / 16);
                // A batch whose last shot this start of shot ends is handed
                // on even with ENABLE low.
                if (last_shot) begin
                    ended = 1'b1;
                    end_batch(arrival, covered);
                    if (!cfg_enable)
                        count_disabled_end++;
                end
            end
            if (!cfg_enable) begin
                if (model_batch_open && !ended)
                    count_discarded++;
                shot_active = 1'b0;
                model_batch_open = 1'b0;
                return;
            end
            if (!model_batch_open || ended) begin
                gates = cfg_gates_m1 + 1;
                batch_length = cfg_batch_m1 + 1;
                shot_index = 0;
                first_shot = 1'b1;
            end else begin
                shot_index++;
                first_shot = 1'b0;
            end
            model_batch_open = 1'b1;
            shot_active = 1'b1;
            sample_number = 0;
            shot_i.delete();
            shot_q.delete();
        end else if (!shot_active) begin
            return;
        end

        // Lag products into the gate sums
        shot_i.push_back(signed10(prior_i));
        shot_q.push_back(signed10(prior_q));
        for (int l = 0; l < LAGS; l++) begin
            longint re;
            longint im;
            re = 0;
            im = 0;
            if (sample_number - l >= 0) begin
                int ci = shot_i[sample_number];
                int cq = shot_q[sample_number];
                int oi = shot_i[sample_number - l];
                int oq = shot_q[sample_number - l];
                re = longint'(ci * oi + cq * oq);
                im = longint'(cq * oi - ci * oq);
            end
            if (sample_number % 16 == 0) begin
                gate_re[l] = re;
                gate_im[l] = im;
            end else begin
                gate_re[l] += re;
                gate_im[l] += im;
            end
        end

        // Gate end into the active set
        if (sample_number % 16 == 15) begin
            int gate = sample_number / 16;
            int active = 1 - model_fit_set;
            for (int l = 0; l < LAGS; l++) begin
                int add_re = int'(round_sum(gate_re[l]));
                int add_im = int'(round_sum(gate_im[l]));
                if (first_shot) begin
                    memory_re[active][l][gate] = add_re;
                    memory_im[active][l][gate] = add_im;
                end else begin
                    memory_re[active][l][gate] += add_re;
                    memory_im[active][l][gate] += add_im;
                end
            end
            if (gate == gates - 1) begin
                shot_active = 1'b0;
                finish_shot(gates);
                if (shot_index == batch_length - 1) begin
                    model_batch_open = 1'b0;
                    end_batch(arrival, covered);
                end
            end
        end
        sample_number++;
    endtask

    // ------------------------------------------------------------------------
    // Fit engine stand-in
    // ------------------------------------------------------------------------

    // After a hand-over it reads every covered word of the fit set with the
    // request timing of the fit engine, then stays busy for a chosen time.
    // Busy holds until the last read data has been checked, as the fit set
    // changes with the next hand-over.
    int  fit_reads_left;
    int  fit_read_gate;
    int  fit_read_lag;
    int  fit_hold;
    int  fit_set_read;
    int  busy_tail = 0;
    bit  fit_first_cycle;
    int  read_expect_cycle [$];
    int  read_expect_lane [$];
    int  read_expect_lag [$];
    int  read_expect_gate [$];
    int  read_expect_set [$];

    // The first instruction issues in t + 17, so the first read request
    // comes in t + 18 at the earliest.
    task automatic fit_drive();
        fit_rd_en = 1'b0;
        if (fit_first_cycle) begin
            fit_first_cycle = 1'b0;
        end else if (fit_reads_left > 0 && $urandom_range(3) != 0) begin
            fit_rd_en   = 1'b1;
            fit_rd_lag  = 4'(fit_read_lag);
            fit_rd_gate = 8'(fit_read_gate);
            read_expect_cycle.push_back(cycle + 2);
            read_expect_lane.push_back(fit_read_lag / 2);
            read_expect_lag.push_back(fit_read_lag);
            read_expect_gate.push_back(fit_read_gate);
            read_expect_set.push_back(fit_set_read);
            fit_reads_left--;
            fit_read_lag++;
            if (fit_read_lag == LAGS) begin
                fit_read_lag = 0;
                fit_read_gate++;
            end
        end else if (fit_reads_left == 0 && read_expect_cycle.size() == 0 && fit_busy) begin
            if (fit_hold == 0)
                fit_busy = 1'b0;
            else
                fit_hold--;
        end
    endtask

    task automatic fit_check_reads();
        while (read_expect_cycle.size() > 0 && read_expect_cycle[0] == cycle) begin
            int lane_index = read_expect_lane.pop_front();
            int lag = read_expect_lag.pop_front();
            int gate = read_expect_gate.pop_front();
            int set = read_expect_set.pop_front();
            logic [63:0] want;
            void'(read_expect_cycle.pop_front());
            want = {memory_im[set][lag][gate], memory_re[set][lag][gate]};
            checks++;
            count_words++;
            if (fit_rd_data[lane_index] !== want) begin
                errors++;
                $display("ERROR cycle %0d: fit read lag %0d gate %0d set %0d is %h, expected %h",
                         cycle, lag, gate, set, fit_rd_data[lane_index], want);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks of one cycle
    // ------------------------------------------------------------------------

    task automatic check_bit(string name, logic actual, bit wanted);
        checks++;
        if (actual !== wanted) begin
            errors++;
            $display("ERROR cycle %0d: %s is %b, expected %b", cycle, name, actual, wanted);
        end
    endtask

    task automatic check_cycle();
        bit hand_over;
        bit want_start;
        int count;

        check_bit("dropped_pulse", dropped_pulse, expect_dropped.exists(cycle));
        check_bit("early_pulse", early_pulse, expect_early.exists(cycle));
        check_bit("batch_pulse", batch_pulse, expect_batch.exists(cycle));
        check_bit("overrun_pulse", overrun_pulse, expect_overrun.exists(cycle));
        check_bit("batch_open", batch_open, model_batch_open);
        check_bit("fit_set", fit_set, model_fit_set[0]);

        // Change of roles in t + 16
        hand_over = 1'b0;
        want_start = 1'b0;
        count = 0;
        if (check_count.exists(cycle)) begin
            count = check_count[cycle];
            if (fit_busy) begin
                expect_overrun[cycle + 1] = 1'b1;
                count_overruns++;
            end else begin
                hand_over = 1'b1;
                want_start = count != 0;
                expect_batch[cycle + 1] = 1'b1;
                count_batches++;
                if (count == 0)
                    count_empty++;
                if (count == 256)
                    count_full++;
            end
        end
        check_bit("fit_start", fit_start, want_start);
        if (want_start) begin
            checks++;
            if (fit_gates !== 9'(count)) begin
                errors++;
                $display("ERROR cycle %0d: fit_gates is %0d, expected %0d", cycle, fit_gates, count);
            end
        end
        fit_check_reads();

        if (hand_over) begin
            model_fit_set = 1 - model_fit_set;
            if (want_start) begin
                fit_set_read   = model_fit_set;
                fit_reads_left = count * LAGS;
                fit_read_gate  = 0;
                fit_read_lag   = 0;
                fit_hold       = busy_tail;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------

    bit start_fit_next;

    // The model takes the arrival of the cycle before at the end of each
    // cycle, when the settings of that cycle are final.
    task automatic next_cycle();
        model_arrival(cycle - 1);
        prior_valid = last_valid;
        prior_sos   = last_sos;
        prior_i     = last_i;
        prior_q     = last_q;

        @(posedge clk);
        #0.5;
        cycle++;

        // Fit engine inputs of this cycle
        if (start_fit_next) begin
            fit_busy = 1'b1;
            fit_first_cycle = 1'b1;
            start_fit_next = 1'b0;
        end
        fit_drive();
        #0.5;
        check_cycle();
        if (fit_start === 1'b1)
            start_fit_next = 1'b1;
    endtask

    // Drive a sample for the cycle just begun
    task automatic sample(bit sos);
        smp_valid = 1'b1;
        smp_sos   = sos;
        smp_i     = 10'($urandom);
        smp_q     = 10'($urandom);
        last_valid = 1'b1;
        last_sos   = sos;
        last_i     = int'(smp_i);
        last_q     = int'(smp_q);
    endtask

    task automatic idle();
        smp_valid = 1'b0;
        smp_sos   = $urandom_range(1);
        smp_i     = 10'($urandom);
        smp_q     = 10'($urandom);
        last_valid = 1'b0;
        last_sos   = 1'b0;
    endtask

    // One shot of a number of samples, most two cycles apart
    task automatic shot(int samples, int drop_chance, int slow_chance);
        for (int n = 0; n < samples; n++) begin
            sample(n == 0);
            next_cycle();
            if (drop_chance > 0 && $urandom_range(99) < drop_chance) begin
                sample(1'b0);
                next_cycle();
            end
            idle();
            next_cycle();
            while (slow_chance > 0 && $urandom_range(99) < slow_chance) begin
                idle();
                next_cycle();
            end
        end
    endtask

    task automatic wait_cycles(int count);
        for (int n = 0; n < count; n++) begin
            idle();
            next_cycle();
        end
    endtask

    task automatic wait_fit_idle();
        while (fit_busy || start_fit_next || check_count.num() > 0 && check_pending())
            wait_cycles(1);
    endtask

    function automatic bit check_pending();
        foreach (check_count[c])
            if (c >= cycle)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic settings(bit enable, int gate_count, int batch_count);
        cfg_enable   = enable;
        cfg_gates_m1 = 8'(gate_count - 1);
        cfg_batch_m1 = 12'(batch_count - 1);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        // Reset released between edges, samples offered in cycles 0 to 2
        settings(1'b1, 2, 1);
        repeat (3) @(posedge clk);
        #2 rst_n = 1'b1;
        idle();
        next_cycle();
        sample(1'b1);
        next_cycle();
        sample(1'b1);
        next_cycle();
        sample(1'b0);
        next_cycle();
        idle();
        next_cycle();
        shot(40, 0, 0);
        wait_fit_idle();

        // Complete batch of three shots
        settings(1'b1, 4, 3);
        for (int s = 0; s < 3; s++)
            shot(64, 0, 0);
        shot(5, 0, 0);
        wait_fit_idle();

        // Short first shot, then a later short shot
        settings(1'b1, 5, 4);
        shot(37, 0, 0);
        shot(80, 0, 0);
        shot(70, 0, 0);
        shot(80, 0, 0);
        wait_cycles(3);
        shot(90, 5, 20);
        wait_fit_idle();

        // Every shot short of one gate gives an empty set
        settings(1'b1, 3, 3);
        for (int s = 0; s < 3; s++)
            shot(9, 0, 0);
        shot(1, 0, 0);
        wait_fit_idle();

        // Overrun: the fit stays busy past the next batch end
        busy_tail = 300;
        settings(1'b1, 2, 2);
        for (int s = 0; s < 4; s++)
            shot(32, 0, 0);
        shot(40, 0, 0);
        busy_tail = 0;
        wait_fit_idle();

        // Single-shot batches ended at once, next to a pending hand-over
        settings(1'b1, 1, 1);
        shot(16, 0, 0);
        for (int s = 0; s < 12; s++)
            shot(1, 0, 0);
        wait_fit_idle();

        // ENABLE low discards a batch in progress, but not one whose last
        // shot its start of shot ends
        settings(1'b1, 2, 2);
        shot(32, 0, 0);
        shot(20, 0, 0);
        cfg_enable = 1'b0;
        shot(30, 0, 0);
        cfg_enable = 1'b1;
        shot(32, 0, 0);
        shot(10, 0, 0);
        settings(1'b0, 2, 2);
        shot(32, 0, 0);
        settings(1'b1, 2, 3);
        shot(40, 0, 0);
        shot(10, 0, 0);
        cfg_enable = 1'b0;
        shot(12, 0, 0);
        settings(1'b1, 2, 2);
        shot(40, 0, 0);
        shot(32, 0, 0);
        wait_fit_idle();

        // Settings written during a batch
        settings(1'b1, 3, 2);
        shot(48, 0, 0);
        settings(1'b1, 6, 5);
        shot(48, 0, 0);
        shot(100, 0, 0);
        wait_fit_idle();

        // Random traffic
        for (int b = 0; b < 40; b++) begin
            int length;
            busy_tail = $urandom_range(4) == 0 ? $urandom_range(600) : 0;
            settings($urandom_range(9) != 0, $urandom_range(1, 5), $urandom_range(1, 4));
            for (int s = 0; s < 5; s++) begin
                length = $urandom_range(3) == 0 ? $urandom_range(1, 100) : 16 * (cfg_gates_m1 + 1);
                shot(length, $urandom_range(3), $urandom_range(10));
            end
            if ($urandom_range(3) == 0)
                wait_fit_idle();
        end
        busy_tail = 0;
        wait_fit_idle();

        // Full gate count in one shot, after closing any open batch
        settings(1'b0, 256, 1);
        shot(1, 0, 0);
        settings(1'b1, 256, 1);
        shot(4096, 0, 0);
        shot(1, 0, 0);
        wait_fit_idle();
        wait_cycles(20);

        $display("cases: %0d dropped, %0d early, %0d hand-overs (%0d empty), %0d overruns, %0d discarded, %0d ended with ENABLE low, %0d words read",
                 count_dropped, count_early, count_batches, count_empty, count_overruns, count_discarded,
                 count_disabled_end, count_words);
        if (count_overruns == 0 || count_empty == 0 || count_discarded == 0 || count_dropped == 0
            || count_full == 0 || count_disabled_end == 0) begin
            errors++;
            $display("ERROR: a case was not reached");
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0)
            $display("PASS frontend_lanes_tb LAGS=%0d", LAGS);
        else
            $fatal(1, "FAIL frontend_lanes_tb LAGS=%0d", LAGS);
        $finish;
    end

endmodule
