// ----------------------------------------------------------------------------
// fit_engine_tb.sv
// Fit engine against the reference model's results
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fit_engine_tb;

    localparam int LAGS = 8;
    localparam int LANES = LAGS / 2;
    localparam int MAX_GATES = 256;

    logic                   clk;
    logic                   rst_n;
    logic                   fit_start;
    logic [8:0]             fit_gates;
    logic                   fit_busy;
    logic                   fit_rd_en;
    logic [3:0]             fit_rd_lag;
    logic [7:0]             fit_rd_gate;
    logic [LANES-1:0][63:0] fit_rd_data;
    logic                   res_push;
    logic [63:0]            res_word;
    logic                   res_full;

    fit_engine #(
        .LAGS (LAGS)
    ) u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .fit_start   (fit_start),
        .fit_gates   (fit_gates),
        .fit_busy    (fit_busy),
        .fit_rd_en   (fit_rd_en),
        .fit_rd_lag  (fit_rd_lag),
        .fit_rd_gate (fit_rd_gate),
        .fit_rd_data (fit_rd_data),
        .res_push    (res_push),
        .res_word    (res_word),
        .res_full    (res_full)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ========================================================================
    // Case data of the current fit
    // ========================================================================

    logic [31:0] word_real [MAX_GATES][LAGS];
    logic [31:0] word_imaginary [MAX_GATES][LAGS];
    logic [63:0] expected_result [MAX_GATES];
    int          send_offset [MAX_GATES];
    int          gate_count;

    // ========================================================================
    // Lanes: address in t + 1, read register loaded at the end of t + 2
    // ========================================================================

    logic       read_pending;
    logic [3:0] read_lag;
    logic [7:0] read_gate;

    always @(posedge clk) begin
        if (read_pending)
            fit_rd_data[read_lag[2:1]] <= {word_imaginary[read_gate][read_lag[2:0]],
                                           word_real[read_gate][read_lag[2:0]]};
        read_pending <= rst_n && fit_rd_en;
        read_lag <= fit_rd_lag;
        read_gate <= fit_rd_gate;
    end

    // ========================================================================
    // Result port and busy checks, sampled at the end of each cycle
    // ========================================================================

    int  cycle;
    int  errors;
    int  results;
    int  fit_active;
    int  gate;
    int  gate_start;
    int  full_percent;
    int  start_cycle;
    int  busy_until;
    int  writes_handle;

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown(res_push) || $isunknown(fit_busy) || $isunknown(fit_rd_en)) begin
                errors++;
                $display("ERROR cycle %0d: unknown value on res_push, fit_busy or fit_rd_en", cycle);
            end

            // Busy from the cycle after fit_start until the last SEND
            if (fit_busy !== (cycle > start_cycle && cycle <= busy_until)) begin
                errors++;
                if (errors <= 20)
                    $display("ERROR cycle %0d: fit_busy %0b", cycle, fit_busy);
            end

            if (res_push) begin
                if (!fit_active || gate >= gate_count) begin
                    errors++;
                    $display("ERROR cycle %0d: push outside a fit", cycle);
                end
                else begin
                    results++;
                    if (res_full) begin
                        errors++;
                        $display("ERROR cycle %0d: push while the FIFO is full", cycle);
                    end
                    if (cycle < gate_start + send_offset[gate]) begin
                        errors++;
                        $display("ERROR gate %0d: SEND in cycle %0d, model %0d", gate, cycle - gate_start,
                                 send_offset[gate]);
                    end
                    if (res_word !== expected_result[gate]) begin
                        errors++;
                        $display("ERROR gate %0d: result %016h, model %016h", gate, res_word,
                                 expected_result[gate]);
                    end
                    gate++;
                    gate_start = cycle + 1;
                    if (gate == gate_count)
                        busy_until = cycle;
                end
            end
            else if (fit_active && gate < gate_count && cycle >= gate_start + send_offset[gate]
                     && !res_full) begin
                errors++;
                $display("ERROR gate %0d: no SEND in cycle %0d, model %0d", gate, cycle - gate_start,
                         send_offset[gate]);
                gate = gate_count;
            end

            if (writes_handle != 0 && u_dut.write_enable)
                $fdisplay(writes_handle, "%0d %0d %02h %08h", gate, cycle - 4 - gate_start,
                          u_dut.write_code, u_dut.write_data);
        end
        cycle++;
    end

    // Back-pressure from a full result FIFO, at random
    always @(posedge clk) begin
        res_full <= $urandom_range(99) < full_percent;
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Starts a fit in the cycle after the engine has gone idle. With abort
    // above 0 the core is reset that many cycles after the start, and the
    // results of the fit are no longer expected.
    task automatic run_fit(input int count, input int abort);
        @(negedge clk);
        while (fit_busy)
            @(negedge clk);
        gate_count = count;
        gate = 0;
        busy_until = 1 << 30;
        start_cycle = cycle;
        gate_start = cycle + 1;
        fit_active = 1;
        fit_start = 1'b1;
        fit_gates = 9'(count);
        @(negedge clk);
        fit_start = 1'b0;
        fit_gates = 9'(count + 37);
        if (abort > 0) begin
            repeat (abort) @(negedge clk);
            rst_n = 1'b0;
            fit_active = 0;
            start_cycle = 1 << 30;
            busy_until = -1;
            repeat (3) @(negedge clk);
            if (fit_busy !== 1'b0 || res_push !== 1'b0 || fit_rd_en !== 1'b0) begin
                errors++;
                $display("ERROR outputs not idle in reset: busy %b push %b rd_en %b", fit_busy, res_push,
                         fit_rd_en);
            end
            rst_n = 1'b1;
            repeat (4) @(negedge clk);
        end
        else begin
            while (gate < gate_count)
                @(negedge clk);
        end
        repeat ($urandom_range(3)) @(negedge clk);
    endtask

    initial begin
        string path;
        string trace_path;
        string tag;
        int    handle;
        int    count;
        int    fields;
        int    fits;
        int    reset_checks;

        cycle = 0;
        errors = 0;
        results = 0;
        fit_active = 0;
        gate = 0;
        gate_count = 0;
        start_cycle = 1 << 30;
        busy_until = -1;
        writes_handle = 0;
        fits = 0;
        full_percent = 0;
        reset_checks = 0;
        void'($value$plusargs("full=%d", full_percent));
        void'($value$plusargs("resets=%d", reset_checks));
        if ($value$plusargs("writes=%s", trace_path))
            writes_handle = $fopen(trace_path, "w");
        if (!$value$plusargs("case=%s", path)) begin
            $display("FAIL no +case=FILE given");
            $fatal(1);
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end

        rst_n = 1'b0;
        fit_start = 1'b0;
        fit_gates = 9'd0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        while ($fscanf(handle, "%s %d", tag, count) == 2) begin
            if (tag != "F" || count < 1 || count > MAX_GATES) begin
                $display("FAIL bad case line %s %0d", tag, count);
                $fatal(1);
            end
            for (int g = 0; g < count; g++) begin
                fields = $fscanf(handle, " G");
                for (int l = 0; l < LAGS; l++)
                    fields += $fscanf(handle, " %h %h", word_real[g][l], word_imaginary[g][l]);
                fields += $fscanf(handle, " %h %d", expected_result[g], send_offset[g]);
                if (fields != 2 * LAGS + 2) begin
                    $display("FAIL case file ends inside fit %0d", fits);
                    $fatal(1);
                end
            end
            run_fit(count, 0);
            fits++;
        end
        $fclose(handle);

        // Resets in mid-fit, each followed by the last fit in full. The fit
        // program never reads a register before writing it in the gate, so
        // the results stand without the data registers being cleared.
        for (int i = 0; i < reset_checks; i++) begin
            run_fit(gate_count, $urandom_range(4 * send_offset[0], 1));
            run_fit(gate_count, 0);
            fits++;
        end

        repeat (10) @(posedge clk);
        if (writes_handle != 0)
            $fclose(writes_handle);

        if (results == 0 || errors != 0) begin
            $display("FAIL fit_engine: %0d errors, %0d results in %0d fits", errors, results, fits);
            $fatal(1);
        end
        $display("PASS fit_engine: %0d results in %0d fits, %0d cycles", results, fits, cycle);
        $finish;
    end

endmodule
