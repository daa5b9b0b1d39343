// Runs and the review findings they cover
//   test=workload     B5 (FIGURE decisions_per_cycle, dec_valid never drops)
//   test=exact        bit-exact decisions and coefficients against the model,
//                     random samples against the plan's datapath and LMS updates
//   test=tone         O1, O2, second review cases 1 and 2
//   test=tones        O3, reseed held off by pred_freeze
//   test=tone_change  O4, second review cases 3 and 4, four tones at the ingress limit
//   test=core_reset   L1, L2, L5, second review case 6, test mode,
//                     restart cause of a lost write pointer
//   test=adc_reset    L1, L4, write-side reset release, STATUS read racing a restart,
//                     restart cause of rst_adc_n with a lost or empty FIFO
//   test=ahb_reset    L2, L5, second review case 5, restart cause kept
//   test=adc_stop     L3, restart cause of an empty FIFO and of rst_adc_n as it
//                     runs empty
//   test=restart      off-grid strobe, FIFO overflow, CTRL.restart and their
//                     restart causes
//   test=regs         register map, ERROR responses, requests that meet,
//                     FFE update clock gate (edges counted with +gate_probe)
// L1 is checked by the echo canceller's own assertion in every run.

// Counters of the FFE update clock probe (tb/wharfe_rxeq_tb_gate_probe.sv)
package wharfe_rxeq_tb_gates;
  int     ffe_update_gates = 0;
  longint ffe_update_edges = 0;
endpackage

module wharfe_rxeq_tb;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        adc_fclk = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [7:0]  adc_data = '0;
  logic        adc_ovr = 1'b0;
  logic [3:0]  dec_data;
  logic        dec_valid;
  logic        bc_sym = 1'b0;
  logic        bc_stb = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  wharfe_rxeq dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .adc_fclk   (adc_fclk),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .adc_ovr    (adc_ovr),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .bc_sym     (bc_sym),
    .bc_stb     (bc_stb),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_HSTATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL    = 12'h010;
  localparam logic [11:0] ADDR_STEP    = 12'h014;
  localparam logic [11:0] ADDR_TRACK   = 12'h018;
  localparam logic [11:0] ADDR_STATUS  = 12'h020;
  localparam logic [11:0] ADDR_OVR     = 12'h024;
  localparam logic [11:0] ADDR_FFE     = 12'h040;
  localparam logic [11:0] ADDR_PRED    = 12'h080;
  localparam logic [11:0] ADDR_TONE    = 12'h0C0;

  localparam logic [31:0] ID_VALUE    = 32'h5258_4551;
  localparam logic [31:0] CTRL_RESET  = 32'h0;
  localparam logic [31:0] STEP_RESET  = 32'h243;
  localparam logic [31:0] TRACK_RESET = 32'h0500;

  localparam logic [31:0] CTRL_FFE_FREEZE  = 32'h1;
  localparam logic [31:0] CTRL_ECHO_FREEZE = 32'h2;
  localparam logic [31:0] CTRL_PRED_FREEZE = 32'h4;
  localparam logic [31:0] CTRL_TRACKER     = 32'h8;
  localparam logic [31:0] CTRL_RESTART     = 32'h100;

  localparam int STATE_CLEAR  = 0;
  localparam int STATE_FILL   = 1;
  localparam int STATE_VALID  = 3;

  localparam int CAUSE_NONE         = 0;
  localparam int CAUSE_ADC_RESET    = 1;
  localparam int CAUSE_OVERFLOW     = 2;
  localparam int CAUSE_EMPTY        = 3;
  localparam int CAUSE_POINTER_LOST = 4;
  localparam int CAUSE_REQUEST      = 5;

  localparam logic [31:0] STATUS_UNUSED = 32'h8800_00FC;

  localparam int MAX_TAPS = 10;

  // CLOCKS
  real    period_ns = 6.667;
  real    adc_quarter_ns;
  real    adc_phase_ns;
  longint cycle = 0;
  longint hclk_cycle = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    adc_quarter_ns = period_ns / 4.0;
    adc_phase_ns = 0.37 * period_ns;
  end

  initial begin
    #0.5;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0;
      hclk = ~hclk;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // RESULTS
  string test_name = "workload";
  int    failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test=%s", failures, test_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] symbol_state = 32'h1F2E_3D4C;
  logic [31:0] noise_state  = 32'h5A69_7887;
  logic [31:0] bc_state     = 32'h0BAD_F00D;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic real unit_noise();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      noise_state = xorshift(noise_state);
      sum += real'(noise_state) / 4294967296.0 - 0.5;
    end
    return sum * 1.7320508;
  endfunction

  // CHANNEL
  // Back-channel echo over the latest 18 symbols, so that it stays inside the
  // canceller's 20-symbol window for any FIFO latency under 16 cycles
  localparam int ECHO_SYMBOLS = 18;
  localparam int ECHO_SPAN = 16 * ECHO_SYMBOLS;

  function automatic real echo_tap(input int n);
    real direct;
    real bump;
    direct = (1.0 - $exp(-real'(n) / 4.0)) * $exp(-real'(n) / 70.0);
    bump = $exp(-0.5 * ((real'(n) - 150.0) / 18.0) ** 2);
    return 6.0 * direct - 2.5 * bump;
  endfunction

  real channel_gain = 30.0;
  real pre_cursor   = 0.06;
  real post_cursor1 = 0.2;
  real post_cursor2 = 0.1;
  real noise_rms    = 4.0;
  real echo_scale   = 1.0;
  real tone_frequency [5];
  real tone_amplitude [5];
  real tone_phase     [5];
  real echo_response  [0:ECHO_SPAN-1];

  localparam int SENT_SIZE = 1 << 18;
  localparam int SENT_MASK = SENT_SIZE - 1;

  logic [1:0] sent_code [0:SENT_SIZE-1];
  int         level_next = 1;
  int         level_now = 1;
  int         level_previous1 = 1;
  int         level_previous2 = 1;
  longint     spike_sample = -1;
  real        spike_value = 0.0;
  longint     spike_cycle = -1;
  int         ovr_force = 0;
  longint     clipped_samples = 0;

  initial begin
    for (int i = 0; i < 5; i++) begin
      tone_frequency[i] = 0.0;
      tone_amplitude[i] = 0.0;
      tone_phase[i] = 0.0;
    end
    for (int n = 0; n < ECHO_SPAN; n++)
      echo_response[n] = echo_tap(n);
  end

  // Back-channel symbols as sent, newest at the highest count
  localparam int BC_RING = 64;
  logic   bc_sent_bit [0:BC_RING-1];
  longint bc_sent_count = 0;
  longint last_strobe_cycle = 0;

  function automatic real echo_sample(input bit odd);
    int  place;
    real sum;
    place = 2 * int'((cycle - last_strobe_cycle) & 7) + (odd ? 1 : 0);
    sum = 0.0;
    for (int j = 0; j < ECHO_SYMBOLS; j++) begin
      if (j < bc_sent_count)
        sum += echo_response[16 * j + place] * (bc_sent_bit[(bc_sent_count - 1 - j) % BC_RING] ? 1.0 : -1.0);
    end
    return echo_scale * sum;
  endfunction

  function automatic logic [1:0] level_code(input int level);
    case (level)
      1:       return 2'b00;
      3:       return 2'b01;
      -3:      return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic int code_level(input logic [1:0] code);
    case (code)
      2'b00:   return 1;
      2'b01:   return 3;
      2'b10:   return -3;
      default: return -1;
    endcase
  endfunction

  // ADC
  int     adc_source = 0;              // 0 channel, 1 stimulus file, 2 zeros, 3 datapath probe
  bit     adc_enable = 1'b0;
  bit     adc_idle = 1'b1;
  longint sample_count = 0;
  longint file_origin = 0;
  longint adc_start_cycle = 0;

  localparam int STIM_PAIRS = 8192;
  logic [19:0] stim_mem [0:STIM_PAIRS-1];
  int          stim_pairs = 0;

  task automatic channel_sample(input longint n, input bit odd, output logic [7:0] x, output logic ovr);
    real value;
    real rounded;
    symbol_state = xorshift(symbol_state);
    level_previous2 = level_previous1;
    level_previous1 = level_now;
    level_now = level_next;
    level_next = 2 * int'(symbol_state[17:16]) - 3;
    sent_code[n & SENT_MASK] = level_code(level_now);

    value = channel_gain * (pre_cursor * level_next + level_now + post_cursor1 * level_previous1
                            + post_cursor2 * level_previous2);
    value += echo_sample(odd);
    for (int i = 0; i < 5; i++)
      if (tone_amplitude[i] != 0.0)
        value += tone_amplitude[i] * $cos(tone_frequency[i] * real'(n) + tone_phase[i]);
    value += noise_rms * unit_noise();
    if (n == spike_sample) begin
      value += spike_value;
      spike_cycle = cycle;
    end

    rounded = $floor(value + 0.5);
    ovr = 1'b0;
    if (rounded > 127.0) begin
      rounded = 127.0;
      ovr = 1'b1;
    end
    if (rounded < -128.0) begin
      rounded = -128.0;
      ovr = 1'b1;
    end
    if (ovr)
      clipped_samples++;
    x = 8'(int'(rounded));
    if (ovr_force > 0) begin
      ovr = 1'b1;
      ovr_force--;
    end
  endtask

  task automatic next_sample(input bit odd, output logic [7:0] x, output logic ovr);
    longint index;
    x = '0;
    ovr = 1'b0;
    case (adc_source)
      0: channel_sample(sample_count, odd, x, ovr);
      1: begin
        index = sample_count - file_origin;
        if (index >= 0 && index / 2 < stim_pairs) begin
          x   = odd ? stim_mem[index / 2][16:9] : stim_mem[index / 2][7:0];
          ovr = odd ? stim_mem[index / 2][17]   : stim_mem[index / 2][8];
        end
      end
      3: probe_sample(sample_count, x);
      default: begin
      end
    endcase
  endtask

  initial begin
    logic [7:0] x;
    logic       ovr;
    forever begin
      adc_idle = 1'b1;
      wait (adc_enable);
      adc_idle = 1'b0;
      next_sample(1'b0, x, ovr);
      adc_data = x;
      adc_ovr = ovr;
      #(adc_quarter_ns);
      adc_fclk = 1'b1;
      sample_count++;
      #(adc_quarter_ns);
      next_sample(1'b1, x, ovr);
      adc_data = x;
      adc_ovr = ovr;
      #(adc_quarter_ns);
      adc_fclk = 1'b0;
      sample_count++;
      #(adc_quarter_ns);
    end
  end

  // The first rising edge comes at a fixed phase after a clk_core edge, so
  // the FIFO latency repeats from one start to the next.
  task automatic adc_start();
    @(posedge clk_core);
    adc_start_cycle = cycle + 1;
    #(adc_phase_ns);
    adc_enable = 1'b1;
  endtask

  task automatic adc_stop();
    adc_enable = 1'b0;
    wait (adc_idle);
  endtask

  task automatic adc_edges(input int count);
    adc_enable = 1'b1;
    repeat (count) @(posedge adc_fclk);
    adc_enable = 1'b0;
    wait (adc_idle);
  endtask

  // BACK CHANNEL
  int     bc_mode = 0;                 // 0 idle, 1 grid of 8 cycles, 2 stimulus file
  longint next_strobe = 0;
  logic   bc_file_mem [0:STIM_PAIRS-1][2];
  longint bc_file_base = -1;           // edge at which line 0 is sampled

  always @(negedge clk_core) begin
    longint edge_next;
    longint line;
    edge_next = cycle + 1;
    bc_stb <= 1'b0;
    case (bc_mode)
      1: begin
        if (edge_next >= next_strobe) begin
          bc_state = xorshift(bc_state);
          bc_stb <= 1'b1;
          bc_sym <= bc_state[20];
          next_strobe = edge_next + 8;
        end
      end
      // bc_sym is held from one strobe to the next
      2: begin
        line = edge_next - bc_file_base;
        if (bc_file_base >= 0 && line >= 0 && line < stim_pairs && bc_file_mem[line][0]) begin
          bc_stb <= 1'b1;
          bc_sym <= bc_file_mem[line][1];
        end
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk_core) begin
    if (bc_stb) begin
      bc_sent_bit[bc_sent_count % BC_RING] = bc_sym;
      bc_sent_count = bc_sent_count + 1;
      last_strobe_cycle = cycle + 1;
    end
  end

  // DECISION MONITOR
  localparam int SEGMENT_PAIRS = 4096;
  localparam int LOCK_PAIRS = 64;
  localparam int LOCK_LIMIT = 16;
  localparam int MAX_LAG_PAIRS = 64;

  bit     monitor_armed = 1'b0;
  bit     valid_previous = 1'b0;
  bit     hold_valid = 1'b0;
  bit     exact_mode = 1'b0;
  bit     replay_mode = 1'b0;          // decisions kept for a replay, no lock
  longint first_valid_cycle = -1;
  longint valid_cycles = 0;
  longint last_rise_cycle = -1;
  longint last_fall_cycle = -1;
  real    last_fall_ns = -1.0;         // clk_core edge at which dec_valid fell
  int     valid_rises = 0;
  int     valid_falls = 0;

  logic [3:0] segment_decision [0:SEGMENT_PAIRS-1];
  longint     segment_sent [0:SEGMENT_PAIRS-1];
  int         segment_pairs = 0;
  bit         locked = 1'b0;
  longint     lock_base = 0;
  int         lock_from = 0;
  int         lock_mismatches = 0;

  longint symbol_errors = 0;
  longint checked_pairs = 0;
  bit     window_on = 1'b0;
  longint window_errors = 0;
  longint window_pairs = 0;
  int     window_reports = 0;
  longint last_error_cycle = -1;

  int          exact_pairs = 0;
  int          exact_mismatches = 0;
  logic [4:0]  expect_mem [0:STIM_PAIRS-1];
  int          expect_pairs = 0;

  function automatic int pair_mismatches(input int pair, input logic [3:0] decision);
    longint even;
    even = lock_base + 2 * longint'(pair);
    return int'(decision[1:0] != sent_code[even & SENT_MASK]) + int'(decision[3:2] != sent_code[(even + 1) & SENT_MASK]);
  endfunction

  task automatic count_pair(input int pair, input logic [3:0] decision);
    int errors;
    longint even;
    errors = pair_mismatches(pair, decision);
    checked_pairs++;
    symbol_errors += errors;
    if (errors > 0)
      last_error_cycle = cycle;
    if (window_on) begin
      window_pairs++;
      window_errors += errors;
      if (errors > 0 && window_reports < 6) begin
        window_reports++;
        even = lock_base + 2 * longint'(pair);
        $display("  symbol error at cycle %0d, pair %0d of the run of dec_valid: expected codes %0d %0d, seen %0d %0d",
                 cycle, pair, sent_code[even & SENT_MASK], sent_code[(even + 1) & SENT_MASK],
                 decision[1:0], decision[3:2]);
      end
    end
  endtask

  task automatic try_lock();
    longint first;
    longint best_base;
    int     best;
    int     mismatches;
    first = segment_sent[lock_from] - 2 * longint'(lock_from);
    best = 1 << 30;
    best_base = 0;
    for (longint base = (first - 2 * MAX_LAG_PAIRS) & ~longint'(1); base < first; base += 2) begin
      if (base >= 0) begin
        mismatches = 0;
        lock_base = base;
        for (int pair = lock_from; pair < lock_from + LOCK_PAIRS; pair++)
          mismatches += pair_mismatches(pair, segment_decision[pair]);
        if (mismatches < best) begin
          best = mismatches;
          best_base = base;
        end
      end
    end
    lock_base = best_base;
    if (best <= LOCK_LIMIT) begin
      locked = 1'b1;
      lock_mismatches = 0;
      for (int pair = 0; pair < segment_pairs; pair++) begin
        lock_mismatches += pair_mismatches(pair, segment_decision[pair]);
        count_pair(pair, segment_decision[pair]);
      end
    end else begin
      lock_from += LOCK_PAIRS;
      if (lock_from + LOCK_PAIRS > SEGMENT_PAIRS) begin
        lock_from = -1;
        fail($sformatf("decisions match no alignment of the sent symbols (best %0d of %0d symbols wrong)",
                       best, 2 * LOCK_PAIRS));
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (monitor_armed) begin
      if (!dec_valid && dec_data != 4'h0)
        fail($sformatf("dec_data is %h while dec_valid is low, expected 0", dec_data));

      if (dec_valid && !valid_previous) begin
        valid_rises++;
        last_rise_cycle = cycle;
        if (first_valid_cycle < 0)
          first_valid_cycle = cycle;
        segment_pairs = 0;
        locked = 1'b0;
        lock_from = replay_mode ? -1 : 0;
      end
      if (!dec_valid && valid_previous) begin
        valid_falls++;
        last_fall_cycle = cycle;
        last_fall_ns = $realtime - period_ns / 2.0;
        if (hold_valid)
          fail("dec_valid dropped while it must stay high");
      end
      valid_previous = dec_valid;

      if (dec_valid) begin
        valid_cycles++;
        if (exact_mode) begin
          if (exact_pairs < expect_pairs && dec_data !== expect_mem[exact_pairs][3:0]) begin
            exact_mismatches++;
            if (exact_mismatches <= 8)
              fail($sformatf("exact: pair %0d (edge T = cycle %0d): expected dec_data %h, seen %h",
                             exact_pairs + 16, cycle, expect_mem[exact_pairs][3:0], dec_data));
          end
          exact_pairs++;
        end else if (locked) begin
          count_pair(segment_pairs, dec_data);
          segment_pairs++;
        end else begin
          if (segment_pairs < SEGMENT_PAIRS) begin
            segment_decision[segment_pairs] = dec_data;
            segment_sent[segment_pairs] = sample_count;
          end
          segment_pairs++;
          if (lock_from >= 0 && segment_pairs == lock_from + LOCK_PAIRS)
            try_lock();
        end
      end
    end
  end

  task automatic window_open();
    window_on = 1'b1;
    window_errors = 0;
    window_pairs = 0;
    window_reports = 0;
  endtask

  task automatic window_close(input string what, input longint max_errors, input longint min_pairs);
    window_on = 1'b0;
    if (window_errors > max_errors || window_pairs < min_pairs)
      fail($sformatf("%s: expected at most %0d symbol errors over at least %0d pairs, seen %0d errors over %0d pairs",
                     what, max_errors, min_pairs, window_errors, window_pairs));
    else
      $display("  %s: %0d symbol errors over %0d pairs", what, window_errors, window_pairs);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_valid(input string what, input longint limit);
    longint start;
    start = cycle;
    while (!dec_valid && cycle - start < limit)
      @(posedge clk_core);
    if (!dec_valid)
      fail($sformatf("%s: dec_valid did not rise within %0d cycles", what, limit));
  endtask

  task automatic wait_locked(input string what, input longint limit);
    longint start;
    start = cycle;
    while (!(dec_valid && locked) && cycle - start < limit)
      @(posedge clk_core);
    if (!locked)
      fail($sformatf("%s: decisions not aligned to the sent symbols within %0d cycles", what, limit));
  endtask

  // AHB MASTER
  logic [31:0] ahb_idle_state = 32'h6D2B_79F5;

  // A transfer's address phase is taken at the first hclk edge after the
  // call, so the caller sets the cycle. Outputs are sampled at the falling
  // edge before each rising edge.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error,
                              output int waits);
    logic ready_now;
    logic resp_now;
    logic first_error;
    int   count;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    count = 0;
    forever begin
      @(negedge hclk);
      ready_now = hreadyout;
      @(posedge hclk);
      if (ready_now)
        break;
      count++;
      if (count > 64) begin
        fail($sformatf("AHB address phase at %h not taken within 64 hclk cycles", address));
        break;
      end
    end
    // address and control are left random while no transfer is made
    #1;
    ahb_idle_state = xorshift(ahb_idle_state);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = ahb_idle_state[11:0];
    hwrite = ahb_idle_state[12];
    hsize = ahb_idle_state[15:13];
    hwdata = data;

    count = 0;
    first_error = 1'b0;
    error = 1'b0;
    read_data = '0;
    forever begin
      @(negedge hclk);
      ready_now = hreadyout;
      resp_now = hresp;
      read_data = hrdata;
      if (first_error && !(ready_now && resp_now))
        fail($sformatf("AHB %h: ERROR first cycle not followed by hreadyout and hresp high (seen %b %b)",
                       address, ready_now, resp_now));
      if (ready_now && resp_now && !first_error)
        fail($sformatf("AHB %h: ERROR completed without its first cycle (hresp high with hreadyout low)", address));
      first_error = resp_now && !ready_now;
      @(posedge hclk);
      if (ready_now) begin
        error = resp_now;
        break;
      end
      count++;
      if (count > 64) begin
        fail($sformatf("AHB %h: no response within 64 hclk cycles", address));
        break;
      end
    end
    waits = count;
    #1;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic error,
                            output int waits);
    @(posedge hclk);
    #1;
    ahb_transfer(write, address, data, size, read_data, error, waits);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    ahb_access(1'b0, address, '0, 3'b010, data, error, waits);
    if (error)
      fail($sformatf("read of %h: expected OKAY, seen ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb_access(1'b1, address, data, 3'b010, unused, error, waits);
    if (error)
      fail($sformatf("write of %h to %h: expected OKAY, seen ERROR", data, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h): expected %h under mask %h, seen %h", what, address, expected, mask, data));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb_access(write, address, data, size, unused, error, waits);
    if (!error)
      fail($sformatf("%s: %s of %h with hsize %b: expected ERROR, seen OKAY", what, write ? "write" : "read",
                     address, size));
  endtask

  task automatic read_status(output int state, output int restarts, output int reseeds, output int held);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    state = int'(data[1:0]);
    restarts = int'(data[15:8]);
    reseeds = int'(data[23:16]);
    held = int'(data[26:24]);
  endtask

  task automatic expect_cause(input int cause, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (int'(data[30:28]) != cause || (data & STATUS_UNUSED) != 32'h0)
      fail($sformatf("%s: expected STATUS.restart_cause %0d and the unused bits 0, seen STATUS %h", what, cause, data));
  endtask

  // Pair m leaves on dec_data six edges after it is read, so the read pointer
  // is 23 (7 modulo 16) in the cycle in which dec_valid rises, and counts on
  // by one a cycle while the block runs.
  function automatic int read_pointer(input longint in_cycle);
    return int'((in_cycle - last_rise_cycle + 7) & 15);
  endfunction

  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 40) begin
      reg_read(ADDR_HSTATUS, data);
      polls++;
    end
    if (data[0])
      fail($sformatf("%s: HSTATUS.core_reset still set after %0d reads", what, polls));
  endtask

  task automatic wait_state(input int state, input string what, input int polls);
    int seen;
    int restarts;
    int reseeds;
    int held;
    seen = -1;
    for (int i = 0; i < polls && seen != state; i++)
      read_status(seen, restarts, reseeds, held);
    if (seen != state)
      fail($sformatf("%s: expected STATUS.state %0d, seen %0d", what, state, seen));
  endtask

  // AHB outputs while hresetn is asserted
  always @(negedge hclk) begin
    if (monitor_armed && !hresetn && (!hreadyout || hresp))
      fail($sformatf("during hresetn: expected hreadyout 1 and hresp 0, seen %b %b", hreadyout, hresp));
  end

  // FFE TAPS
  int ffe_taps = 8;

  function automatic int ffe_width(input int k);
    int distance;
    distance = k > 2 ? k - 2 : 2 - k;
    if (distance == 0)
      return 12;
    if (distance == 1)
      return 11;
    if (distance == 2)
      return 10;
    return 9;
  endfunction

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (32'h1 << width) - 1;
    value = value & mask;
    if (value[width - 1])
      value = value | ~mask;
    return value;
  endfunction

  // The coefficient file holds FFE_TAPS FFE coefficients and eight
  // predictor taps, so its length gives the tap count.
  logic [32:0] coef_mem [0:MAX_TAPS + 7];
  int          coef_lines = 0;

  task automatic load_coef_file();
    for (int i = 0; i < MAX_TAPS + 8; i++)
      coef_mem[i] = 33'h1_0000_0000;
    $readmemh("tests/cases/exact_coef.hex", coef_mem);
    coef_lines = 0;
    for (int i = 0; i < MAX_TAPS + 8; i++)
      if (!coef_mem[i][32])
        coef_lines++;
    if (coef_lines < 14 || coef_lines > MAX_TAPS + 8) begin
      fail($sformatf("tests/cases/exact_coef.hex: expected 14 to 18 lines, read %0d", coef_lines));
      ffe_taps = 8;
    end else
      ffe_taps = coef_lines - 8;
  endtask

  task automatic read_coefficients(output logic [31:0] ffe [MAX_TAPS], output logic [31:0] pred [8]);
    for (int k = 0; k < MAX_TAPS; k++)
      ffe[k] = '0;
    for (int k = 0; k < ffe_taps; k++)
      reg_read(ADDR_FFE + 12'(4 * k), ffe[k]);
    for (int k = 0; k < 8; k++)
      reg_read(ADDR_PRED + 12'(4 * k), pred[k]);
  endtask

  // DATAPATH PROBE
  // Random samples through frozen random coefficients, with the echo tables
  // cleared and frozen, put z = wrap12(y - pred) anywhere in the slicer's
  // range, so an error of one LSB in y or pred changes some decisions. The
  // expected code of every sample goes to sent_code, where the decision
  // monitor finds it.
  localparam int PROBE_RING = 32;

  logic [31:0] probe_state = 32'h3C6E_F372;
  int          probe_ffe [MAX_TAPS];
  int          probe_pred [8];
  int          probe_x [0:PROBE_RING-1];
  int          probe_r6 [0:PROBE_RING-1];
  int          probe_x_all [0:SENT_SIZE-1];

  function automatic int wrap_bits(input longint value, input int bits);
    longint modulus;
    modulus = longint'(1) << bits;
    value = value & (modulus - 1);
    if (value >= modulus / 2)
      value -= modulus;
    return int'(value);
  endfunction

  task automatic probe_sample(input longint n, output logic [7:0] x);
    longint sum;
    int     y;
    int     prediction;
    probe_state = xorshift(probe_state);
    x = probe_state[19:12];
    probe_x[n & (PROBE_RING - 1)] = int'($signed(x));
    probe_x_all[n & SENT_MASK] = int'($signed(x));

    sum = 0;
    for (int k = 0; k < ffe_taps; k++)
      sum += longint'(probe_ffe[k]) * longint'(probe_x[(n - k) & (PROBE_RING - 1)]);
    y = wrap_bits(sum >>> 4, 12);
    probe_r6[n & (PROBE_RING - 1)] = wrap_bits(y - 512, 10) >>> 4;

    sum = 0;
    for (int k = 0; k < 8; k++)
      sum += longint'(probe_pred[k]) * longint'(probe_r6[(n - 10 - k) & (PROBE_RING - 1)]);
    prediction = wrap_bits(sum >>> 3, 12);
    sent_code[n & SENT_MASK] = 2'(wrap_bits(y - prediction, 12) >>> 10);
  endtask

  // With the predictor's LMS on, and the FFE's if ffe_adapts, the kept
  // decisions are replayed from the first valid pair (pair 16), whose even sample is
  // number base, through the plan's update rules. y of pair m takes the FFE
  // updates through pair m - 6, and a product w_k * r6[s] takes w_k as it
  // was when the pair holding symbol s entered the predictor.
  function automatic int probe_y(input longint n);
    longint sum;
    sum = 0;
    for (int k = 0; k < ffe_taps; k++)
      sum += longint'(probe_ffe[k]) * longint'(probe_x_all[(n - k) & SENT_MASK]);
    return wrap_bits(sum >>> 4, 12);
  endfunction

  // Step scaling, rounded half away from zero
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    if (shift == 0)
      return value;
    half = longint'(1) << (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((half - value) >>> shift);
  endfunction

  function automatic int replay_mismatches(input longint base, input int pairs, input bit ffe_adapts, input int mu_ffe,
                                           input int mu_pred);
    localparam int WRING = 16;
    int     taps [WRING][8];
    longint accumulator [8];
    longint ffe_accumulator [MAX_TAPS];
    longint ffe_update [WRING][MAX_TAPS];
    int     coef [MAX_TAPS];
    int     r6 [0:PROBE_RING-1];
    int     e5 [2];
    int     e6 [2];
    int     mismatches;
    int     y;
    int     z;
    int     e;
    longint limit;
    longint n;
    longint s;
    longint sum;
    longint h;
    longint pair;
    logic [3:0] decision;

    for (int k = 0; k < ffe_taps; k++)
      ffe_accumulator[k] = longint'(probe_ffe[k]) * 1024;
    for (int k = 0; k < 8; k++)
      accumulator[k] = longint'(probe_pred[k]) * 1024;
    for (int p = 0; p < WRING; p++)
      for (int k = 0; k < 8; k++)
        taps[p][k] = probe_pred[k];
    for (longint t = base - 18; t < base; t++)
      r6[t & (PROBE_RING - 1)] = wrap_bits(probe_y(t) - 512, 10) >>> 4;

    mismatches = 0;
    for (int j = 0; j < pairs; j++) begin
      // FFE update of pair m - 6
      if (ffe_adapts && j >= 6) begin
        for (int k = 0; k < ffe_taps; k++) begin
          limit = longint'(1) << (ffe_width(k) + 9);
          ffe_accumulator[k] = ffe_accumulator[k] - ffe_update[(j - 6) % WRING][k];
          if (ffe_accumulator[k] > limit - 1)
            ffe_accumulator[k] = limit - 1;
          if (ffe_accumulator[k] < -limit)
            ffe_accumulator[k] = -limit;
        end
      end
      for (int k = 0; k < ffe_taps; k++)
        coef[k] = int'(ffe_accumulator[k] >>> 10);
      for (int k = 0; k < 8; k++)
        taps[(16 + j) % WRING][k] = int'(accumulator[k] >>> 10);

      // both samples
      decision = segment_decision[j];
      for (int i = 0; i < 2; i++) begin
        n = base + 2 * j + i;
        sum = 0;
        for (int k = 0; k < ffe_taps; k++)
          sum += longint'(coef[k]) * longint'(probe_x_all[(n - k) & SENT_MASK]);
        y = wrap_bits(sum >>> 4, 12);
        r6[n & (PROBE_RING - 1)] = wrap_bits(y - 512, 10) >>> 4;
        sum = 0;
        for (int k = 0; k < 8; k++) begin
          s = n - 10 - k;
          pair = 16 + ((s - base) >>> 1);
          sum += longint'(pair < 16 ? probe_pred[k] : taps[pair % WRING][k]) * longint'(r6[s & (PROBE_RING - 1)]);
        end
        z = wrap_bits(y - wrap_bits(sum >>> 3, 12), 12);
        mismatches += int'(decision[2 * i +: 2] != 2'(z >>> 10));
        e = int'(z & 1023) - 512;
        e5[i] = 2 * (e >>> 5) + 1;
        e6[i] = e >>> 4;
      end

      // predictor update and FFE gradient of pair m
      n = base + 2 * j;
      for (int k = 0; k < 8; k++) begin
        h = longint'(e5[0]) * longint'(r6[(n - 10 - k) & (PROBE_RING - 1)])
          + longint'(e5[1]) * longint'(r6[(n - 9 - k) & (PROBE_RING - 1)]);
        accumulator[k] = accumulator[k] + round_shift(h, mu_pred + 1);
        if (accumulator[k] > (longint'(1) << 22) - 1)
          accumulator[k] = (longint'(1) << 22) - 1;
        if (accumulator[k] < -(longint'(1) << 22))
          accumulator[k] = -(longint'(1) << 22);
      end
      for (int k = 0; k < ffe_taps; k++) begin
        h = longint'(e6[0]) * longint'(probe_x_all[(n - k) & SENT_MASK])
          + longint'(e6[1]) * longint'(probe_x_all[(n + 1 - k) & SENT_MASK]);
        ffe_update[j % WRING][k] = round_shift(h, mu_ffe);
      end
    end
    return mismatches;
  endfunction

  // PREDICTOR RESPONSE
  // The residual of a tone in the error is |1 - W| of the tone in r, where
  // W is the predictor's response at lags 10 to 17 (taps in units of 1/128).
  function automatic real residual_db(input logic [31:0] pred [8], input real frequency);
    real re;
    real im;
    real tap;
    re = 1.0;
    im = 0.0;
    for (int k = 0; k < 8; k++) begin
      tap = real'($signed(pred[k])) / 128.0;
      re -= tap * $cos(frequency * real'(10 + k));
      im += tap * $sin(frequency * real'(10 + k));
    end
    return 10.0 * $log10(re * re + im * im + 1.0e-12);
  endfunction

  // BRING-UP
  // All resets are asserted with the clocks running, then released one at a
  // time between clock edges.
  task automatic bring_up(input bit adc_running, input int source);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    adc_source = source;
    if (adc_running)
      adc_start();
    wait_cycles(20);
    monitor_armed = 1'b1;
    #1.1;
    hresetn = 1'b1;
    #2.3;
    rst_adc_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    wait_core_ready("bring-up");
  endtask

  task automatic start_traffic();
    bc_mode = 1;
    next_strobe = cycle + 4;
    bring_up(1'b1, 0);
    wait_valid("start", 2000);
  endtask

  // RUNS
  `include "wharfe_rxeq_tb_runs.svh"

  // MAIN
  initial begin
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":    watchdog_ns = 400_000;
      "exact":       watchdog_ns = 300_000;
      "tone":        watchdog_ns = 3_400_000;
      "tones":       watchdog_ns = 1_900_000;
      "tone_change": watchdog_ns = 3_900_000;
      default:       watchdog_ns = 600_000;
    endcase
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test=%s did not finish within %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    #0.1;
    case (test_name)
      "workload":   run_workload();
      "exact":      run_exact();
      "tone":       run_tone();
      "tones":      run_tones();
      "tone_change": run_tone_change();
      "core_reset": run_core_reset();
      "adc_reset":  run_adc_reset();
      "ahb_reset":  run_ahb_reset();
      "adc_stop":   run_adc_stop();
      "restart":    run_restart();
      "regs":       run_regs();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
