// ============================================================================
//  talca_ve_lr_tb.sv    Self-checking testbench of the long-range derivative
// ============================================================================

module talca_ve_tb;

  // ==========================================================================
  //  Constants
  // ==========================================================================

  localparam int  STIMULUS_DEPTH = 1 << 20;
  localparam int  EXPECTED_DEPTH = 1 << 14;

  localparam real PCLK_PERIOD    = 20.0;
  localparam real RESET_MINIMUM  = 60.0;
  localparam real SHORT_PULSE    = 15.0;
  localparam real DRIVE_SKEW     = 1.0;
  localparam real EDGE_MARGIN    = 0.6;

  localparam int  APB_TIMEOUT    = 400;

  localparam string BASE_CASES       = "tests/cases/";
  localparam string LONG_RANGE_CASES = "tests/cases/lr/";

  localparam logic [3:0] KIND_SAMPLE = 4'd1;
  localparam logic [3:0] KIND_WRITE  = 4'd2;
  localparam logic [3:0] KIND_READ   = 4'd3;
  localparam logic [3:0] KIND_READY  = 4'd4;
  localparam logic [3:0] KIND_END    = 4'd15;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_GATES   = 12'h004;
  localparam logic [11:0] ADDR_BATCH   = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_EARLY   = 12'h010;
  localparam logic [11:0] ADDR_OVERRUN = 12'h014;
  localparam logic [11:0] ADDR_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_BATCHES = 12'h01C;
  localparam logic [11:0] ADDR_ID      = 12'h020;
  localparam logic [11:0] ADDR_UNUSED  = 12'h024;

  localparam logic [31:0] ID_VALUE    = 32'h5456_0108;
  localparam logic [31:0] GATES_RESET = 32'h0000_00FF;
  localparam logic [31:0] GATES_MASK  = 32'h0000_01FF;

  // The fit start follows the arrival of the batch's last sample by 17 cycles.
  localparam int  FIT_START_DELAY = 17;
  localparam int  CONFIG_SETTLE   = 200;
  localparam int  RESET_AT        = 500;

  localparam int  GATE_CAPACITY   = 512;
  localparam int  SHOT_SAMPLES    = 16 * GATE_CAPACITY;
  localparam int  FIT_CYCLE_GOAL  = 7_800;

  // 7 kHz profile at 118 MHz
  localparam int          PROFILE_FIRST      = 320;
  localparam int          PROFILE_PERIOD     = 16_857;
  localparam int          PROFILE_BATCH      = 256;
  localparam int          PROFILE_BATCHES    = 2;
  localparam int          PROFILE_NOISE_GATE = 7;
  localparam logic [31:0] PROFILE_SEED       = 32'h2545_F491;
  localparam real         PI                 = 3.141592653589793;

  // ==========================================================================
  //  Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        smp_valid;
  logic        smp_sos;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;

  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  talca_ve dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_sos     (smp_sos),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  //  Run state
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          compare;
    int          after_cycle;
    bit          judge;
  } apb_request_t;

  apb_request_t apb_queue [$];
  int           apb_pending;

  string   test_name;
  string   case_list;
  int      seed;
  real     clk_period;
  real     pclk_offset;

  int      errors;
  int      results_compared;
  int      reads_compared;

  realtime clk_rise_time;
  realtime pclk_rise_time;

  // Cycle 0 begins at the first rising edge of clk with rst_n high.
  int      cycle;

  bit      checks_enabled;
  bit      expect_quiet;
  realtime deadline;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // ==========================================================================
  //  Case data
  // ==========================================================================

  logic [95:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [95:0] expected [0:EXPECTED_DEPTH-1];

  string   case_name;
  int      stimulus_count;
  int      expected_count;
  int      end_cycle;
  int      expected_drops;
  bit      drops_known;

  bit      playing;
  bit      case_done;
  int      stimulus_index;
  int      expected_index;
  bit      ready_pattern_set;
  logic [31:0] ready_pattern;
  int      host_interval;
  bit      timed_results;

  bit          result_held;
  logic [63:0] held_data;
  int          handshake_cycles [$];

  function automatic int event_cycle(input int index);
    return int'(stimulus[index][95:64]);
  endfunction

  function automatic logic [3:0] event_kind(input int index);
    return stimulus[index][63:60];
  endfunction

  function automatic int expected_cycle(input int index);
    return int'(expected[index][95:64]);
  endfunction

  function automatic logic [63:0] expected_word(input int index);
    return expected[index][63:0];
  endfunction

  // ==========================================================================
  //  Batch tracker for the fit figure
  // ==========================================================================

  // Batch ends are derived from the stimulus by the shot and batch rules. A
  // batch that began within CONFIG_SETTLE cycles of a write to CTRL, GATES or
  // BATCH is marked unsure, because the write may land on either side of it.

  int      batch_end_cycle [$];
  int      batch_covered [$];
  bit      batch_unsure [$];

  int      fit_cycles_longest;
  int      fits_measured;
  int      last_ready_low;
  int      last_handshake;
  int      last_gate;
  int      highest_gate;
  int      set_idle_cycle;
  int      batch_search;

  function automatic void track_batches();
    int          gates_config = 256;
    int          batch_config = 256;
    bit          enable = 0;
    int          pending_cycle [$];
    logic [11:0] pending_addr [$];
    logic [31:0] pending_data [$];
    bit          have_taken = 0;
    int          last_taken = 0;
    bit          in_shot = 0;
    bit          batch_open = 0;
    bit          unsure = 0;
    int          gates = 0;
    int          shots = 0;
    int          shot_number = 0;
    int          position = 0;
    int          covered = 0;
    int          last_config_write = -1_000_000;
    int          now;
    logic [3:0]  kind;
    logic [11:0] addr;
    logic [31:0] data;
    bit          sos;
    bit          complete_now;
    int          done;

    batch_end_cycle.delete();
    batch_covered.delete();
    batch_unsure.delete();
    expected_drops = 0;
    drops_known = 1;

    for (int index = 0; index < stimulus_count; index++) begin
      now          = event_cycle(index);
      kind         = event_kind(index);
      addr         = stimulus[index][59:48];
      data         = stimulus[index][47:16];
      sos          = data[20];
      complete_now = 0;

      while (pending_cycle.size() > 0 && pending_cycle[0] + CONFIG_SETTLE < now) begin
        case (pending_addr[0])
          ADDR_CTRL:  enable = pending_data[0][0];
          ADDR_GATES: gates_config = (pending_data[0] & GATES_MASK) + 1;
          ADDR_BATCH: batch_config = (pending_data[0] & 32'hFFF) + 1;
          default: ;
        endcase
        void'(pending_cycle.pop_front());
        void'(pending_addr.pop_front());
        void'(pending_data.pop_front());
      end

      if (kind == KIND_WRITE) begin
        if (addr[11:2] == ADDR_DROPPED[11:2])
          drops_known = 0;
        if (addr[11:2] <= ADDR_BATCH[11:2]) begin
          pending_cycle.push_back(now);
          pending_addr.push_back({addr[11:2], 2'b00});
          pending_data.push_back(data);
          last_config_write = now;
        end
        continue;
      end
      if (kind != KIND_SAMPLE)
        continue;

      // Sample spacing
      if (now <= 0) begin
        drops_known = 0;
        continue;
      end
      if (have_taken && now == last_taken + 1) begin
        expected_drops++;
        continue;
      end
      have_taken = 1;
      last_taken = now;

      // Start of shot
      if (sos) begin
        if (in_shot) begin
          done = (position + 1) / 16;
          covered = (shot_number == 1 || done < covered) ? done : covered;
          in_shot = 0;
          if (batch_open && shot_number == shots) begin
            batch_end_cycle.push_back(now);
            batch_covered.push_back(covered);
            batch_unsure.push_back(unsure);
            batch_open = 0;
          end
        end
        if (!enable) begin
          batch_open = 0;
          continue;
        end
        if (!batch_open) begin
          batch_open = 1;
          gates = gates_config;
          shots = batch_config;
          shot_number = 1;
          unsure = now - last_config_write <= CONFIG_SETTLE;
        end
        else begin
          shot_number++;
        end
        in_shot = 1;
        position = 0;
      end
      else if (in_shot) begin
        position++;
      end
      else begin
        continue;
      end

      // End of a complete shot
      if (in_shot && position == 16 * gates - 1) begin
        covered = (shot_number == 1 || gates < covered) ? gates : covered;
        in_shot = 0;
        complete_now = 1;
      end
      if (complete_now && batch_open && shot_number == shots) begin
        batch_end_cycle.push_back(now);
        batch_covered.push_back(covered);
        batch_unsure.push_back(unsure);
        batch_open = 0;
      end
    end
  endfunction

  // A gate's fit runs from its first instruction to its SEND. With res_ready
  // high and the FIFO empty, a result is taken in the cycle after its SEND,
  // so the fit of gate g > 0 is the interval between the handshakes of gates
  // g - 1 and g of one set. Gate 0 starts in cycle t + 17 of the batch end t
  // that gave the set, so its fit is its handshake cycle less t + 17.
  function automatic void measure_fit(input int now, input logic [63:0] word);
    int gate = int'({word[61], word[55:48]});
    int length = -1;

    if (gate == 0) begin
      while (batch_search < batch_end_cycle.size()
             && (batch_end_cycle[batch_search] + 16 < set_idle_cycle
                 || batch_covered[batch_search] == 0))
        batch_search++;
      if (batch_search < batch_end_cycle.size()
          && !batch_unsure[batch_search]
          && batch_end_cycle[batch_search] + FIT_START_DELAY < now
          && last_ready_low < batch_end_cycle[batch_search] + FIT_START_DELAY)
        length = now - (batch_end_cycle[batch_search] + FIT_START_DELAY);
      batch_search++;
    end
    else if (gate == last_gate + 1 && last_ready_low < last_handshake) begin
      length = now - last_handshake;
    end

    if (length > 0) begin
      fits_measured++;
      if (length > fit_cycles_longest)
        fit_cycles_longest = length;
    end
    if (gate > highest_gate)
      highest_gate = gate;
    last_gate = gate;
    last_handshake = now;
    set_idle_cycle = now;
  endfunction

  // ==========================================================================
  //  Clocks
  // ==========================================================================

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge pclk) pclk_rise_time = $realtime;

  // Keeps a reset edge away from both clocks' rising edges, so that the
  // cycle numbering and the access phases are not decided by event order.
  task automatic leave_clock_edges();
    for (int step = 0; step < 40; step++) begin
      realtime since_clk = $realtime - clk_rise_time;
      realtime since_pclk = $realtime - pclk_rise_time;
      if (since_clk > EDGE_MARGIN && since_clk < clk_period - EDGE_MARGIN
          && since_pclk > EDGE_MARGIN && since_pclk < PCLK_PERIOD - EDGE_MARGIN)
        return;
      #(EDGE_MARGIN);
    end
  endtask

  // ==========================================================================
  //  Profile samples
  // ==========================================================================

  // A tone per gate with a random start phase per shot, a phase random walk
  // and uniform noise of -32 to 31. The case generator forms the same
  // samples from the same seed for the reference model.

  int          cosine [64];
  bit          profile_on;
  logic [31:0] profile_state;
  int          profile_phase;
  int          profile_walk;

  initial begin
    for (int angle = 0; angle < 64; angle++)
      cosine[angle] = $rtoi($floor(127.0 * $cos(2.0 * PI * angle / 64.0) + 0.5));
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int profile_close(input int batch);
    return PROFILE_FIRST + ((batch + 1) * PROFILE_BATCH - 1) * PROFILE_PERIOD + 2 * (SHOT_SAMPLES - 1);
  endfunction

  task automatic drive_profile_sample();
    int offset;
    int shot;
    int index;
    int gate;
    int step;
    int amplitude;
    int angle;
    int i;
    int q;

    if (cycle < PROFILE_FIRST)
      return;
    shot   = (cycle - PROFILE_FIRST) / PROFILE_PERIOD;
    offset = (cycle - PROFILE_FIRST) % PROFILE_PERIOD;
    index  = offset / 2;
    if (shot >= PROFILE_BATCH * PROFILE_BATCHES || offset % 2 != 0 || index >= SHOT_SAMPLES)
      return;

    // Start phase of the shot
    if (index == 0) begin
      profile_state = xorshift(profile_state);
      profile_phase = int'(profile_state & 32'd63);
      profile_walk  = 0;
    end

    // Tone of the gate with noise
    profile_state = xorshift(profile_state);
    gate      = index / 16;
    step      = gate * 29 % 25 - 12;
    amplitude = gate % 32 == PROFILE_NOISE_GATE ? 0 : 64 + gate * 53 % 193;
    angle     = (profile_phase + step * index + profile_walk) & 63;
    i = ((amplitude * cosine[angle]) >>> 7) + int'(profile_state & 32'd63) - 32;
    q = ((amplitude * cosine[(angle + 48) & 63]) >>> 7) + int'((profile_state >> 6) & 32'd63) - 32;
    case ((profile_state >> 12) & 32'd3)
      32'd0:   profile_walk--;
      32'd1:   profile_walk++;
      default: ;
    endcase

    smp_valid = 1'b1;
    smp_sos   = index == 0;
    smp_i     = 10'(i);
    smp_q     = 10'(q);
  endtask

  // ==========================================================================
  //  Core-side driver
  // ==========================================================================

  always @(posedge clk) begin
    cycle = rst_n ? cycle + 1 : -1;
    #(DRIVE_SKEW);
    drive_core();
  end

  task automatic drive_core();
    int           now;
    logic [3:0]   kind;
    logic [31:0]  data;
    apb_request_t request;

    smp_valid = 1'b0;
    smp_sos   = 1'($urandom);
    smp_i     = 10'($urandom);
    smp_q     = 10'($urandom);
    res_ready = 1'b1;
    if (!playing || cycle < 0 || !rst_n)
      return;

    while (stimulus_index < stimulus_count && event_cycle(stimulus_index) <= cycle) begin
      now  = event_cycle(stimulus_index);
      kind = event_kind(stimulus_index);
      data = stimulus[stimulus_index][47:16];
      if (now < cycle)
        fail($sformatf("%s: stimulus event %0d for cycle %0d is out of order",
                       case_name, stimulus_index, now));
      case (kind)
        KIND_SAMPLE: begin
          smp_valid = 1'b1;
          smp_sos   = data[20];
          smp_i     = data[19:10];
          smp_q     = data[9:0];
        end
        KIND_WRITE, KIND_READ: begin
          request.write       = kind == KIND_WRITE;
          request.addr        = stimulus[stimulus_index][59:48];
          request.data        = data;
          request.compare     = kind == KIND_READ;
          request.after_cycle = now;
          request.judge       = 1'b1;
          apb_queue.push_back(request);
          apb_pending++;
        end
        KIND_READY: begin
          ready_pattern_set = 1'b1;
          ready_pattern     = data;
        end
        KIND_END: ;
        default:
          fail($sformatf("%s: stimulus event %0d has unknown kind %0d",
                         case_name, stimulus_index, kind));
      endcase
      stimulus_index++;
    end

    // Host ready pattern
    if (ready_pattern_set)
      res_ready = ready_pattern[cycle % 32];

    // Paced host
    if (host_interval > 0)
      res_ready = handshake_cycles.size() == 0 || cycle - handshake_cycles[$] >= host_interval;

    if (profile_on)
      drive_profile_sample();
  endtask

  // ==========================================================================
  //  Result monitor
  // ==========================================================================

  always @(negedge clk) begin
    if (checks_enabled)
      monitor_results();
  end

  task automatic monitor_results();
    bit handshake;

    if (!rst_n) begin
      if (res_valid !== 1'b0)
        fail("res_valid is not low while rst_n is asserted");
      result_held = 1'b0;
      return;
    end
    if (cycle < 0)
      return;
    if ($isunknown(res_valid))
      fail($sformatf("res_valid is unknown in cycle %0d", cycle));
    if (cycle == 0 && res_valid !== 1'b0)
      fail("res_valid is high in cycle 0");

    if (!playing) begin
      if (expect_quiet && res_valid !== 1'b0)
        fail($sformatf("res_valid is high in cycle %0d with no batch accumulated", cycle));
      result_held = 1'b0;
      return;
    end

    if (res_ready !== 1'b1)
      last_ready_low = cycle;

    // Held result
    if (result_held && res_valid !== 1'b1)
      fail($sformatf("%s: res_valid fell in cycle %0d before its result was taken",
                     case_name, cycle));
    if (result_held && res_data !== held_data)
      fail($sformatf("%s: res_data changed in cycle %0d while waiting for res_ready",
                     case_name, cycle));

    // Next expected result
    handshake = res_valid === 1'b1 && res_ready === 1'b1;
    if (res_valid === 1'b1) begin
      if (expected_index >= expected_count) begin
        fail($sformatf("%s: extra result in cycle %0d: %h", case_name, cycle, res_data));
      end
      else begin
        if (res_data !== expected_word(expected_index))
          fail($sformatf("%s: result %0d in cycle %0d: expected %h, got %h",
                         case_name, expected_index, cycle,
                         expected_word(expected_index), res_data));
        if (handshake) begin
          if (timed_results && cycle != expected_cycle(expected_index))
            fail($sformatf("%s: result %0d taken in cycle %0d, expected in cycle %0d",
                           case_name, expected_index, cycle, expected_cycle(expected_index)));
          measure_fit(cycle, res_data);
          handshake_cycles.push_back(cycle);
          results_compared++;
          expected_index++;
        end
      end
    end
    if (timed_results && expected_index < expected_count && !handshake
        && expected_cycle(expected_index) == cycle)
      fail($sformatf("%s: result %0d expected in cycle %0d is missing: expected %h",
                     case_name, expected_index, cycle, expected_word(expected_index)));

    result_held = res_valid === 1'b1 && !handshake;
    held_data   = res_data;

    // End of the case
    if (cycle >= end_cycle) begin
      if (expected_index != expected_count)
        fail($sformatf("%s: %0d of %0d results taken by the end cycle %0d",
                       case_name, expected_index, expected_count, end_cycle));
      playing   = 1'b0;
      case_done = 1'b1;
    end
  endtask

  // ==========================================================================
  //  APB master
  // ==========================================================================

  bit          apb_active;
  bit          apb_in_access;
  realtime     apb_setup_time;
  realtime     apb_ready_time;
  bit          apb_abandoned;
  bit          apb_error;
  logic [31:0] apb_rdata;
  int          apb_length;
  event        apb_setup_started;

  realtime     core_reset_falls [$];
  bit          apb_checks_enabled;

  always @(negedge rst_n) core_reset_falls.push_back($realtime);

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic bit in_register_map(input logic [11:0] addr);
    return addr[11:2] <= ADDR_ID[11:2];
  endfunction

  // The core counts as in reset for an access when rst_n was low at its
  // setup edge or fell before the edge that raised apb_pready. A reset that
  // falls while apb_pready is already high cannot change the registered
  // response, so the access then completes as usual.
  function automatic bit core_reset_overlaps(input realtime setup, input bit low_at_setup,
                                             input realtime ready);
    if (low_at_setup)
      return 1'b1;
    foreach (core_reset_falls[index])
      if (core_reset_falls[index] >= setup && core_reset_falls[index] < ready)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin : apb_master
    apb_request_t request;
    bit           low_at_setup;
    bit           expect_error;

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_active  = 1'b0;
    apb_in_access = 1'b0;
    wait (checks_enabled);

    forever begin
      @(posedge pclk);
      if (apb_queue.size() == 0 || presetn !== 1'b1)
        continue;
      if (apb_queue[0].after_cycle >= 0 && !(rst_n && cycle > apb_queue[0].after_cycle))
        continue;

      // Setup phase
      request = apb_queue.pop_front();
      apb_active     = 1'b1;
      apb_abandoned  = 1'b0;
      apb_error      = 1'b0;
      apb_rdata      = '0;
      apb_length     = 1;
      apb_setup_time = $realtime;
      low_at_setup   = !rst_n;
      ->apb_setup_started;
      #(DRIVE_SKEW);
      if (presetn !== 1'b1) begin
        abandon_access();
        continue;
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request.write;
      apb_paddr   = request.addr;
      apb_pwdata  = request.write ? request.data : 32'($urandom);

      // Access phase
      @(posedge pclk or negedge presetn);
      if (presetn !== 1'b1) begin
        abandon_access();
        continue;
      end
      #(DRIVE_SKEW);
      if (presetn !== 1'b1) begin
        abandon_access();
        continue;
      end
      apb_penable   = 1'b1;
      apb_in_access = 1'b1;

      forever begin
        @(negedge pclk or negedge presetn);
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          apb_ready_time = $realtime - PCLK_PERIOD / 2.0;
          apb_error      = apb_pslverr;
          apb_rdata      = apb_prdata;
          break;
        end
        if (++apb_length > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h hangs: no apb_pready within %0d pclk cycles",
                         access_name(request.write), request.addr, APB_TIMEOUT));
          break;
        end
      end
      if (presetn !== 1'b1) begin
        abandon_access();
        continue;
      end

      // Completing edge
      @(posedge pclk or negedge presetn);
      if (presetn !== 1'b1) begin
        abandon_access();
        continue;
      end
      #(DRIVE_SKEW);
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_in_access = 1'b0;
      apb_length++;

      // Response
      if (request.judge) begin
        expect_error = !in_register_map(request.addr)
                       || core_reset_overlaps(apb_setup_time, low_at_setup, apb_ready_time);
        if (apb_error !== expect_error)
          fail($sformatf("%s: APB %s of 0x%03h set apb_pslverr to %b, expected %b (setup edge %0t, apb_pready raised %0t, last rst_n fall %0t)",
                         case_name, access_name(request.write), request.addr,
                         apb_error, expect_error, apb_setup_time, apb_ready_time,
                         core_reset_falls.size() > 0 ? core_reset_falls[$] : 0.0));
        if (!request.write && expect_error && apb_rdata !== '0)
          fail($sformatf("%s: APB read of 0x%03h with an error returned %h, expected 0",
                         case_name, request.addr, apb_rdata));
        if (!request.write && !expect_error && request.compare) begin
          if (apb_rdata !== request.data)
            fail($sformatf("%s: APB read of 0x%03h returned %h, expected %h",
                           case_name, request.addr, apb_rdata, request.data));
          reads_compared++;
        end
      end
      apb_active = 1'b0;
      apb_pending--;
    end
  end

  // A real master is reset by presetn as well, so it drops the transfer.
  task automatic abandon_access();
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_in_access = 1'b0;
    apb_abandoned = 1'b1;
    apb_active    = 1'b0;
    apb_pending--;
  endtask

  always @(negedge pclk) begin
    if (apb_checks_enabled && presetn === 1'b1 && !apb_in_access && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b outside an access phase at %0t", apb_pready, $realtime));
  end

  // ==========================================================================
  //  Outputs outside valid
  // ==========================================================================

  // Both resets leave the data registers alone, so the holds below run
  // through reset pulses as well. scan_out is free in functional mode.

  bit          result_sampled;
  logic [63:0] result_before;
  bit          response_sampled;
  logic [31:0] read_data_before;

  always @(negedge clk) begin
    if (checks_enabled && result_sampled && res_valid === 1'b0 && res_data !== result_before)
      fail($sformatf("%s: res_data changed from %h to %h at %0t with res_valid low",
                     case_name, result_before, res_data, $realtime));
    result_before  = res_data;
    result_sampled = checks_enabled;
  end

  always @(negedge pclk) begin
    if (apb_checks_enabled && response_sampled && apb_pready === 1'b0) begin
      if (apb_pslverr !== 1'b0)
        fail($sformatf("%s: apb_pslverr is %b at %0t with apb_pready low",
                       case_name, apb_pslverr, $realtime));
      if (apb_prdata !== read_data_before)
        fail($sformatf("%s: apb_prdata changed from %h to %h at %0t with apb_pready low",
                       case_name, read_data_before, apb_prdata, $realtime));
    end
    read_data_before = apb_prdata;
    response_sampled = apb_checks_enabled;
  end

  // ==========================================================================
  //  APB helpers for the test sequences
  // ==========================================================================

  task automatic apb_push(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input bit compare, input bit judge);
    apb_request_t request;
    request.write       = write;
    request.addr        = addr;
    request.data        = data;
    request.compare     = compare;
    request.after_cycle = -1;
    request.judge       = judge;
    apb_queue.push_back(request);
    apb_pending++;
  endtask

  task automatic apb_wait_idle();
    wait (apb_pending == 0);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_push(1'b0, addr, '0, 1'b0, 1'b1);
    apb_wait_idle();
    data = apb_rdata;
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] data);
    apb_push(1'b0, addr, data, 1'b1, 1'b1);
    apb_wait_idle();
  endtask

  // ==========================================================================
  //  Resets
  // ==========================================================================

  task automatic assert_resets(input bit core, input bit bridge);
    leave_clock_edges();
    if (core)
      rst_n = 1'b0;
    if (bridge)
      presetn = 1'b0;
    #(0.5);
    check_reset_outputs(core, bridge);
  endtask

  task automatic release_resets(input bit core, input bit bridge);
    leave_clock_edges();
    if (core)
      rst_n = 1'b1;
    if (bridge)
      presetn = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit bridge, input real length);
    assert_resets(core, bridge);
    #(length - 0.5);
    release_resets(core, bridge);
  endtask

  task automatic check_reset_outputs(input bit core, input bit bridge);
    if (core && res_valid !== 1'b0)
      fail("res_valid is not low at once after rst_n is asserted");
    if (bridge && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr is not low at once after presetn is asserted");
  endtask

  // ==========================================================================
  //  Case player
  // ==========================================================================

  // A case of the derivative's folder replaces the base case of its name, as
  // batch_max does, whose GATES write sets bits above bit 7.
  function automatic string case_folder(input string name);
    int handle = $fopen({LONG_RANGE_CASES, name, ".stim"}, "r");
    if (handle == 0)
      return BASE_CASES;
    $fclose(handle);
    return LONG_RANGE_CASES;
  endfunction

  task automatic load_case(input string name);
    string stimulus_file = {case_folder(name), name, ".stim"};
    string expected_file = {case_folder(name), name, ".exp"};

    case_name   = name;
    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // End event and closing line
    stimulus_count = 0;
    end_cycle      = -1;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      if (event_kind(index) == KIND_END) begin
        end_cycle      = event_cycle(index);
        stimulus_count = index + 1;
        break;
      end
    end
    if (end_cycle < 0)
      fail($sformatf("%s: %s is missing or has no end event", name, stimulus_file));

    expected_count = -1;
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      if (expected[index] === '1) begin
        expected_count = index;
        break;
      end
    end
    if (expected_count < 0) begin
      fail($sformatf("%s: %s is missing or has no closing line", name, expected_file));
      expected_count = 0;
    end

    track_batches();
    restart_watchdog();
  endtask

  function automatic void restart_watchdog();
    deadline = $realtime + (real'(end_cycle) + 50_000.0) * clk_period + 2_000_000.0;
  endfunction

  // Plays a loaded case from cycle 0. The caller releases rst_n; the player
  // waits for cycle 0 so that the first events land in their own cycles.
  task automatic play_case(input string name);
    int compared_before = results_compared;

    wait (rst_n === 1'b1 && cycle < 0);
    stimulus_index    = 0;
    expected_index    = 0;
    ready_pattern_set = 1'b0;
    result_held       = 1'b0;
    last_ready_low    = -1;
    last_handshake    = -1;
    last_gate         = -1;
    highest_gate      = -1;
    set_idle_cycle    = -1_000_000;
    batch_search      = 0;
    case_done         = 1'b0;
    playing           = 1'b1;
    wait (case_done);
    apb_wait_idle();
    $display("case %s: %0d results compared, highest gate %0d, ends in cycle %0d",
             name, results_compared - compared_before, highest_gate, end_cycle);
  endtask

  task automatic check_dropped(output logic [31:0] dropped);
    apb_read(ADDR_DROPPED, dropped);
    if (drops_known && dropped !== 32'(expected_drops))
      fail($sformatf("%s: DROPPED reads %0d, the sample spacing gives %0d",
                     case_name, dropped, expected_drops));
  endtask

  task automatic run_case(input string name);
    logic [31:0] dropped;
    load_case(name);
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    play_case(name);
    check_dropped(dropped);
  endtask

  task automatic run_case_list(input string list);
    int start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start)
          run_case(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  task automatic abort_case();
    playing = 1'b0;
    apb_pending -= apb_queue.size();
    apb_queue.delete();
  endtask

  // ==========================================================================
  //  Test sequences
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] dropped;
    load_case("workload");
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    fit_cycles_longest = 0;
    fits_measured      = 0;
    play_case("workload");

    // Figures
    check_dropped(dropped);
    if (fits_measured == 0)
      fail("workload: no gate fit could be measured at the ports");
    $display("workload: %0d gate fits measured", fits_measured);
    $display("FIGURE fit_cycles %0d", fit_cycles_longest);
    $display("FIGURE samples_dropped %0d", dropped);
  endtask

  // Writes GATES and reads it back, queued at once so that the write's setup
  // phase falls in the first pclk cycle after the reset that just ended.
  task automatic push_first_access();
    logic [31:0] value = 32'h0000_0030 | 32'($urandom & 32'h0F);
    apb_push(1'b1, ADDR_GATES, value, 1'b0, 1'b1);
    apb_push(1'b0, ADDR_GATES, value, 1'b1, 1'b1);
  endtask

  // A core reset, with presetn too if asked, in mid-traffic, the first access
  // after it, then the case from cycle 0. The case's own register writes queue
  // behind the access and stay within the APB delay that the case allows.
  // With res_ready high every result leaves in the cycle after its SEND, so
  // the results taken before the reset give the gate that the fit is on.
  task automatic reset_in_traffic(input string name, input bit with_bridge, input int at_cycle,
                                  input int expected_taken = -1);
    int taken;

    // Part of the case
    load_case(name);
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    fork
      begin
        fork
          play_case(name);
        join_none
        wait (cycle >= at_cycle);
        #(clk_period * 0.3);
        abort_case();
        disable fork;
      end
    join
    taken = expected_index;
    $display("case %s: core reset in cycle %0d after %0d results%s", name, cycle, taken,
             taken > 0 ? $sformatf(", the last of gate %0d", last_gate) : "");
    if (expected_taken >= 0 && taken != expected_taken)
      fail($sformatf("%s: %0d results taken before the core reset in cycle %0d, expected %0d",
                     name, taken, cycle, expected_taken));

    // Reset, first access and replay
    restart_watchdog();
    pulse_resets(1'b1, with_bridge, RESET_MINIMUM);
    push_first_access();
    play_case(name);
  endtask

  // A core reset in mid-traffic for each case of the list, in the cycle at the
  // same place in +reset_at, or RESET_AT where that list is shorter. The list
  // in +reset_results, where given, holds the results of each case that must
  // have been taken when its reset lands.
  task automatic core_reset_list(input string list);
    string names [$];
    string cycles [$];
    string counts [$];
    string reset_list;
    string count_list;

    if (!$value$plusargs("reset_at=%s", reset_list))
      reset_list = "";
    if (!$value$plusargs("reset_results=%s", count_list))
      count_list = "";
    split_list(list, names);
    split_list(reset_list, cycles);
    split_list(count_list, counts);
    if (counts.size() != 0 && counts.size() != names.size()) begin
      fail($sformatf("core_reset: +reset_results gives %0d counts for %0d cases",
                     counts.size(), names.size()));
      return;
    end
    foreach (names[index])
      reset_in_traffic(names[index], 1'b0, index < cycles.size() ? cycles[index].atoi() : RESET_AT,
                       index < counts.size() ? counts[index].atoi() : -1);
  endtask

  function automatic void split_list(input string list, ref string items [$]);
    int start = 0;
    items.delete();
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start)
          items.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Two 512-gate batches of the shortest specified length at 7 kHz. Every
  // result of a batch must leave before the next batch closes, with no
  // sample dropped and no batch lost. With +host_interval=N the host takes a
  // result only N cycles after its last one, and with +expect_overrun=1 the
  // second batch must be lost while every result of the first leaves.
  // +fit_goal=N lowers the goal of the longest gate fit, to see its check fail.
  task automatic test_profile();
    string       name = "profile_7khz";
    logic [31:0] dropped;
    logic [31:0] overrun;
    logic [31:0] batches;
    int          setting;
    int          lost;
    int          kept;
    int          spacing;
    int          last;
    int          fit_goal;

    // Host and expectation
    if (!$value$plusargs("host_interval=%d", host_interval))
      host_interval = 0;
    if (!$value$plusargs("expect_overrun=%d", setting))
      setting = 0;
    if (host_interval < 0 || setting < 0 || setting > 1
        || (setting == 1 && host_interval == 0)) begin
      fail($sformatf("profile: +host_interval=%0d with +expect_overrun=%0d, expected an interval of 0 or more with 0, or above 0 with 1",
                     host_interval, setting));
      return;
    end
    lost = setting;
    kept = PROFILE_BATCHES - lost;

    // Goal of the longest fit
    if (!$value$plusargs("fit_goal=%d", fit_goal))
      fit_goal = FIT_CYCLE_GOAL;
    else if (fit_goal < 1 || fit_goal > FIT_CYCLE_GOAL || host_interval > 0) begin
      fail($sformatf("profile: +fit_goal=%0d with +host_interval=%0d, expected a goal of 1 to %0d with the bench's own host",
                     fit_goal, host_interval, FIT_CYCLE_GOAL));
      return;
    end

    load_case(name);
    for (int batch = 0; batch < PROFILE_BATCHES; batch++) begin
      batch_end_cycle.push_back(profile_close(batch));
      batch_covered.push_back(GATE_CAPACITY);
      batch_unsure.push_back(1'b0);
    end

    // Paced host
    // Its results leave after the cycles of the case and after the case's
    // closing reads, which expect every batch fitted. The run therefore
    // compares results in order only, leaves those reads out, reads the
    // counters itself and ends later. The last result can trail the last
    // close by a fit or an interval for each gate, plus the four results of
    // the batch before that the FIFO may still hold.
    if (host_interval > 0) begin
      spacing = host_interval > FIT_CYCLE_GOAL ? host_interval : FIT_CYCLE_GOAL;
      while (stimulus_count > 0
             && event_cycle(stimulus_count - 1) > profile_close(PROFILE_BATCHES - 1))
        stimulus_count--;
      end_cycle      = profile_close(PROFILE_BATCHES - 1) + (GATE_CAPACITY + 8) * spacing;
      expected_count = kept * GATE_CAPACITY;
      timed_results  = 1'b0;
      restart_watchdog();
      $display("profile: the host takes a result %0d cycles after its last, %0d of %0d batches expected",
               host_interval, kept, PROFILE_BATCHES);
    end

    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    fit_cycles_longest = 0;
    fits_measured      = 0;
    handshake_cycles.delete();
    profile_state      = PROFILE_SEED;
    profile_on         = 1'b1;
    play_case(name);
    profile_on         = 1'b0;

    // Counters
    check_dropped(dropped);
    apb_read(ADDR_OVERRUN, overrun);
    apb_read(ADDR_BATCHES, batches);
    $display("profile: DROPPED %0d, OVERRUN %0d, BATCHES %0d", dropped, overrun, batches);
    if (dropped != 0)
      fail("profile: a sample was dropped");
    if (overrun != lost || batches != kept)
      fail($sformatf("profile: OVERRUN %0d and BATCHES %0d, expected %0d and %0d",
                     overrun, batches, lost, kept));

    // Closing reads of a paced run
    // STATUS shows no batch open and the fit engine idle. Its fit set bit
    // turns at each change of roles.
    if (host_interval > 0) begin
      apb_check(ADDR_EARLY, '0);
      apb_check(ADDR_STATUS, {29'd0, 1'b0, 1'(kept % 2), 1'b0});
    end

    // Results against the batch closes
    if (handshake_cycles.size() != kept * GATE_CAPACITY)
      fail($sformatf("profile: %0d results, expected %0d", handshake_cycles.size(),
                     kept * GATE_CAPACITY));
    for (int batch = 0; batch + 1 < PROFILE_BATCHES; batch++) begin
      if (handshake_cycles.size() < (batch + 1) * GATE_CAPACITY) begin
        fail($sformatf("profile: not every result of batch %0d has left", batch + 1));
        break;
      end
      last = handshake_cycles[(batch + 1) * GATE_CAPACITY - 1];
      $display("profile: batch %0d closes in cycle %0d, its last result leaves in cycle %0d, batch %0d closes in cycle %0d, margin %0d cycles",
               batch + 1, profile_close(batch), last, batch + 2, profile_close(batch + 1),
               profile_close(batch + 1) - last);

      // A batch is lost only to a busy fit engine, whose last result of the
      // batch before then leaves after the close.
      if (lost != 0 && batch + 2 == PROFILE_BATCHES) begin
        if (last <= profile_close(batch + 1))
          fail($sformatf("profile: batch %0d was lost, but the last result of batch %0d left in cycle %0d, before it closed",
                         batch + 2, batch + 1, last));
      end
      else if (last >= profile_close(batch + 1)) begin
        fail($sformatf("profile: the last result of batch %0d leaves in cycle %0d, after batch %0d closes",
                       batch + 1, last, batch + 2));
      end
    end

    // Figures
    // A fit is measured only while res_ready stays high, which a paced host
    // never keeps, so the fit figure and its goal are left to the bench's
    // own host.
    if (host_interval == 0) begin
      $display("profile: %0d gate fits measured", fits_measured);
      if (fits_measured != PROFILE_BATCHES * GATE_CAPACITY)
        fail($sformatf("profile: %0d of %0d gate fits measured", fits_measured,
                       PROFILE_BATCHES * GATE_CAPACITY));
      if (fit_cycles_longest > fit_goal)
        fail($sformatf("profile: the longest gate fit takes %0d cycles, above %0d",
                       fit_cycles_longest, fit_goal));
      $display("FIGURE fit_cycles %0d", fit_cycles_longest);
    end
    $display("FIGURE samples_dropped %0d", dropped);
  endtask

  // presetn alone while a read is in flight. The case goes on, so every later
  // result shows that the core kept its state. The first access after the
  // reset is a read, so that it leaves the case's registers alone.
  task automatic test_bridge_reset(input string name);
    int gap_start = 0;
    int gap_length = 0;
    int previous = 0;
    logic [31:0] dropped;

    // Widest gap between register events
    load_case(name);
    for (int index = 0; index < stimulus_count; index++) begin
      if (event_kind(index) inside {KIND_WRITE, KIND_READ, KIND_END}) begin
        if (event_cycle(index) - previous > gap_length) begin
          gap_start  = previous;
          gap_length = event_cycle(index) - previous;
        end
        previous = event_cycle(index);
      end
    end

    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    fork
      play_case(name);
    join_none

    // Read in flight meets presetn
    wait (cycle >= gap_start + gap_length / 3);
    apb_push(1'b0, ADDR_ID, ID_VALUE, 1'b1, 1'b0);
    @(apb_setup_started);
    repeat (2) @(posedge pclk);
    #(PCLK_PERIOD * 0.4);
    if (!apb_active)
      fail("the read meant to meet presetn had already finished");
    assert_resets(1'b0, 1'b1);
    #(RESET_MINIMUM - 0.5);
    release_resets(1'b0, 1'b1);
    if (!apb_abandoned)
      fail("the access in flight was not abandoned at presetn");

    // First access and the rest of the case
    apb_push(1'b0, ADDR_ID, ID_VALUE, 1'b1, 1'b1);
    wait (case_done);
    apb_wait_idle();
    check_dropped(dropped);
  endtask

  // Starts an access at the next pclk edge and returns at that edge plus
  // step pclk periods plus phase, where step -1 falls before the access.
  task automatic start_access_and_wait(input bit write, input logic [31:0] value,
                                       input int step, input realtime phase);
    @(posedge pclk);
    #(0.1);
    if (write)
      apb_push(1'b1, ADDR_GATES, value, 1'b0, 1'b1);
    else
      apb_push(1'b0, ADDR_ID, ID_VALUE, 1'b1, 1'b1);
    #((step + 1) * PCLK_PERIOD + phase - 0.1);
  endtask

  // rst_n asserted in every pclk cycle of a write and of a read, at two
  // offsets within the cycle, then a 15 ns pulse in every cycle. Every access
  // must finish, and a write that met the reset never lands afterwards. A
  // pulse that ends before the setup edge leaves the write to land.
  task automatic test_core_reset_phases(input string name);
    int          cycles;
    logic [31:0] value;
    realtime     length;
    realtime     phase;
    realtime     released;

    // Length of a plain access
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    apb_check(ADDR_ID, ID_VALUE);
    cycles = apb_length;
    $display("a register read takes %0d pclk cycles", cycles);
    expect_quiet = 1'b1;

    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int write = 0; write < 2; write++) begin
        for (int step = -1; step <= cycles; step++) begin
          for (int offset = 0; offset < 2 - pulse; offset++) begin
            length = pulse != 0 ? SHORT_PULSE : RESET_MINIMUM;
            phase  = pulse != 0 ? 2.0 : (offset != 0 ? 14.0 : 5.0);
            value  = 32'h0000_0040 + 32'((step + 1) * 2 + offset);
            start_access_and_wait(write[0], value, step, phase);
            rst_n = 1'b0;
            #(0.5);
            check_reset_outputs(1'b1, 1'b0);
            #(length - 0.5);
            rst_n = 1'b1;
            released = $realtime;
            apb_wait_idle();

            // GATES after the reset
            apb_check(ADDR_GATES, (write != 0 && released < apb_setup_time) ? value : GATES_RESET);
          end
        end
      end
    end

    // Replay after a core reset
    expect_quiet = 1'b0;
    reset_in_traffic(name, 1'b0, 200);
  endtask

  // presetn asserted in every pclk cycle of a write, which is abandoned. A
  // write stopped in its setup phase never lands, one that had completed has,
  // and any other leaves the old or the new value.
  task automatic test_bridge_reset_phases(input string name);
    int          cycles;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] seen;
    realtime     phase;
    realtime     asserted;
    bit          completed;

    // Length of a plain access
    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
    apb_check(ADDR_ID, ID_VALUE);
    cycles   = apb_length;
    previous = GATES_RESET;

    for (int step = 0; step <= cycles; step++) begin
      for (int offset = 0; offset < 2; offset++) begin
        phase  = offset != 0 ? 14.0 : 5.0;
        value  = 32'h0000_0080 + 32'(step * 2 + offset);
        start_access_and_wait(1'b1, value, step, phase);
        asserted = $realtime;
        presetn = 1'b0;
        #(0.5);
        check_reset_outputs(1'b0, 1'b1);
        completed = !apb_active && !apb_abandoned;
        #(RESET_MINIMUM - 0.5);
        release_resets(1'b0, 1'b1);
        apb_wait_idle();

        // GATES after the abandoned write
        apb_read(ADDR_GATES, seen);
        if (completed && seen !== value)
          fail($sformatf("presetn after a completed write: GATES %h, expected %h",
                         seen, value));
        else if (step == 0 && seen !== previous)
          fail($sformatf("presetn at %0t in the setup phase of a write of %h: GATES %h, expected %h",
                         asserted, value, seen, previous));
        else if (seen !== previous && seen !== value)
          fail($sformatf("presetn at %0t during a write: GATES %h, expected %h or %h",
                         asserted, seen, previous, value));
        previous = seen;
      end
    end

    run_case(name);
  endtask

  // ==========================================================================
  //  Watchdog
  // ==========================================================================

  initial begin : watchdog
    deadline = 2_000_000.0;
    forever begin
      #(50_000.0);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  //  Main sequence
  // ==========================================================================

  initial begin : main
    errors             = 0;
    results_compared   = 0;
    reads_compared     = 0;
    cycle              = -1;
    checks_enabled     = 1'b0;
    apb_checks_enabled = 1'b0;
    apb_pending        = 0;
    expect_quiet       = 1'b0;
    playing            = 1'b0;
    case_done          = 1'b0;
    ready_pattern_set  = 1'b0;
    host_interval      = 0;
    timed_results      = 1'b1;
    result_held        = 1'b0;
    profile_on         = 1'b0;
    result_sampled     = 1'b0;
    response_sampled   = 1'b0;
    fit_cycles_longest = 0;
    fits_measured      = 0;
    clk_rise_time      = 0.0;
    pclk_rise_time     = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.47;
    void'($urandom(seed));
    pclk_offset = real'($urandom % 20000) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns offset %0.3f ns",
             test_name, seed, clk_period, PCLK_PERIOD, pclk_offset);
    case_name = test_name;
    $timeformat(-9, 3, " ns", 0);

    // Idle inputs
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    smp_valid = 1'b0;
    smp_sos   = 1'b0;
    smp_i     = '0;
    smp_q     = '0;
    res_ready = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    // Both resets together at minimum length. They start inactive for three
    // pclk periods so that every synchronized reset rises before it falls.
    // From a two-state start of zeros it would otherwise never fall, and
    // flops behind an idle clock gate would keep their start values.
    #(3.0 * PCLK_PERIOD);
    assert_resets(1'b1, 1'b1);
    #(RESET_MINIMUM - 0.5);
    release_resets(1'b1, 1'b1);
    checks_enabled     = 1'b1;
    apb_checks_enabled = 1'b1;

    case (test_name)
      "workload":            test_workload();
      "cases":               run_case_list(case_list);
      "core_reset":          core_reset_list(case_list);
      "bridge_reset":        test_bridge_reset(case_list);
      "both_resets":         reset_in_traffic(case_list, 1'b1, 700);
      "core_reset_phases":   test_core_reset_phases(case_list);
      "bridge_reset_phases": test_bridge_reset_phases(case_list);
      "profile":             test_profile();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase

    // Register map edges
    apb_push(1'b0, ADDR_UNUSED, '0, 1'b1, 1'b1);
    apb_check(ADDR_ID, ID_VALUE);

    $display("%0d results and %0d register reads compared, %0d errors",
             results_compared, reads_compared, errors);
    if (results_compared == 0)
      fail("no result was compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
