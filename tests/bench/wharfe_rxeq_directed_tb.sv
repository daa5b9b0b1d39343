// Coefficient limits under adaptation, and AHB transfers with the bus moving in their wait states.
module wharfe_rxeq_directed_tb;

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
  localparam logic [11:0] ADDR_FFE     = 12'h040;
  localparam logic [11:0] ADDR_PRED    = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5258_4551;

  localparam logic [31:0] CTRL_FFE_FREEZE  = 32'h1;
  localparam logic [31:0] CTRL_ECHO_FREEZE = 32'h2;
  localparam logic [31:0] CTRL_PRED_FREEZE = 32'h4;
  localparam logic [31:0] CTRL_FROZEN      = CTRL_FFE_FREEZE | CTRL_ECHO_FREEZE | CTRL_PRED_FREEZE;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int MAX_FFE_TAPS = 10;
  localparam int PRED_TAPS = 8;
  localparam int PRED_MIN = -4096;
  localparam int PRED_MAX = 4095;

  // CLOCKS
  real    period_ns = 6.667;
  longint cycle = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // ADC
  logic [7:0] adc_value = '0;

  initial begin
    #(0.5 + 0.37 * period_ns);
    forever begin
      adc_fclk = 1'b1;
      #(period_ns / 4.0);
      adc_data = adc_value;
      #(period_ns / 4.0);
      adc_fclk = 1'b0;
      #(period_ns / 4.0);
      adc_data = adc_value;
      #(period_ns / 4.0);
    end
  end

  // RESULTS
  string test_name = "";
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
  logic [31:0] random_state = 32'h7A31_C4E9;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ARITHMETIC
  function automatic longint wrap_bits(input longint value, input int bits);
    longint modulus;
    modulus = longint'(1) << bits;
    value = value & (modulus - 1);
    if (value >= modulus / 2)
      value -= modulus;
    return value;
  endfunction

  // Rounded half away from zero
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    if (shift == 0)
      return value;
    half = longint'(1) << (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((half - value) >>> shift);
  endfunction

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (32'h1 << width) - 1;
    value = value & mask;
    if (value[width - 1])
      value = value | ~mask;
    return value;
  endfunction

  // Slicer error of z
  function automatic int slicer_error(input longint z);
    longint level;
    level = 1024 * wrap_bits(z >>> 10, 2) + 512;
    return int'(z - level);
  endfunction

  // FFE TAPS
  int ffe_taps = 0;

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

  function automatic int ffe_max(input int k);
    return (1 << (ffe_width(k) - 1)) - 1;
  endfunction

  function automatic int ffe_min(input int k);
    return -(1 << (ffe_width(k) - 1));
  endfunction

  // AHB MASTER
  task automatic bus_idle();
    logic [31:0] noise;
    noise = random_word();
    hsel = noise[0];
    htrans = HTRANS_IDLE;
    haddr = noise[12:1];
    hwrite = noise[13];
    hsize = noise[16:14];
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    logic ready_now;
    logic resp_now;
    int   count;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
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
    #1;
    bus_idle();
    hwdata = data;

    count = 0;
    error = 1'b0;
    read_data = '0;
    forever begin
      @(negedge hclk);
      ready_now = hreadyout;
      resp_now = hresp;
      read_data = hrdata;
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

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    ahb_access(1'b0, address, '0, data, error, waits);
    if (error)
      fail($sformatf("read of %h: expected OKAY, seen ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb_access(1'b1, address, data, unused, error, waits);
    if (error)
      fail($sformatf("write of %h to %h: expected OKAY, seen ERROR", data, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h): expected %h, seen %h", what, address, expected, data));
  endtask

  // BRING-UP
  // rst_adc_n stays asserted, so the core holds clear until adc_release.
  task automatic bring_up();
    logic [31:0] data;
    int          polls;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk_core);
    #1.1;
    hresetn = 1'b1;
    #3.1;
    rst_core_n = 1'b1;

    polls = 0;
    data = 32'h1;
    while (data[0] && polls < 40) begin
      reg_read(ADDR_HSTATUS, data);
      polls++;
    end
    if (data[0])
      fail($sformatf("bring-up: HSTATUS.core_reset still set after %0d reads", polls));
  endtask

  task automatic adc_release();
    longint start;
    @(negedge clk_core);
    #0.7;
    rst_adc_n = 1'b1;
    start = cycle;
    while (!dec_valid && cycle - start < 2000)
      @(posedge clk_core);
    if (!dec_valid)
      fail("dec_valid did not rise within 2000 cycles of the rst_adc_n release");
  endtask

  task automatic count_taps();
    logic [31:0] data;
    logic        error;
    int          waits;
    ffe_taps = 0;
    for (int k = 0; k <= MAX_FFE_TAPS; k++) begin
      ahb_access(1'b0, ADDR_FFE + 12'(4 * k), '0, data, error, waits);
      if (error)
        break;
      ffe_taps++;
    end
    if (ffe_taps < 6 || ffe_taps > MAX_FFE_TAPS)
      fail($sformatf("FFE_COEF: expected 6 to %0d mapped taps, found %0d", MAX_FFE_TAPS, ffe_taps));
  endtask

  task automatic expect_no_restart(input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check(data[1:0] == 2'd3 && data[15:8] == 8'd0,
          $sformatf("%s: expected STATUS.state 3 with no restart, seen STATUS %h", what, data));
  endtask

  // FFE LIMITS
  // Every tap but one is written to its limit and the free one to 0, with
  // a constant sample x, the echo tables cleared and frozen and the
  // predictor taps at 0. The gradient g_k is then the same for every tap,
  // and x is chosen so that it pushes all taps towards the limit.
  localparam int ADAPT_CYCLES = 200;
  localparam int SETTLE_CYCLES = 40;

  function automatic int ffe_error(input int coef [MAX_FFE_TAPS], input int x);
    longint sum;
    sum = 0;
    for (int k = 0; k < ffe_taps; k++)
      sum += longint'(coef[k]) * x;
    return slicer_error(wrap_bits(sum >>> 4, 12));
  endfunction

  task automatic ffe_limit_case(input bit upper, input int free_tap, input string what);
    int          coef [MAX_FFE_TAPS];
    int          x;
    int          e;
    int          gradient;
    int          best_x;
    int          best_step;
    int          margin;
    logic [31:0] data;
    int          value;

    for (int k = 0; k < MAX_FFE_TAPS; k++)
      coef[k] = 0;
    for (int k = 0; k < ffe_taps; k++)
      if (k != free_tap)
        coef[k] = upper ? ffe_max(k) : ffe_min(k);

    // smallest sample pushing to the limit
    best_x = 0;
    best_step = 0;
    for (x = 1; x < 16; x++) begin
      e = ffe_error(coef, x);
      gradient = 2 * (e >>> 4) * x;
      coef[free_tap] = upper ? 64 : -64;
      margin = ffe_error(coef, x);
      coef[free_tap] = 0;
      if ((upper ? gradient < -8 : gradient > 8) && (margin < 0) == (e < 0)
          && 3 * ADAPT_CYCLES * (gradient < 0 ? -gradient : gradient) < 64 * 1024 && best_x == 0) begin
        best_x = x;
        best_step = -gradient;
      end
    end
    if (best_x == 0) begin
      fail($sformatf("%s: no sample from 1 to 15 pushes the taps to the limit", what));
      return;
    end

    reg_write(ADDR_CTRL, CTRL_FROZEN);
    for (int k = 0; k < ffe_taps; k++)
      reg_write(ADDR_FFE + 12'(4 * k), 32'(coef[k]));
    adc_value = 8'(best_x);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    reg_write(ADDR_CTRL, CTRL_ECHO_FREEZE | CTRL_PRED_FREEZE);
    repeat (ADAPT_CYCLES) @(posedge clk_core);
    reg_write(ADDR_CTRL, CTRL_FROZEN);

    for (int k = 0; k < ffe_taps; k++) begin
      reg_read(ADDR_FFE + 12'(4 * k), data);
      value = int'($signed(data));
      if (k == free_tap)
        check(upper ? (value > 0 && value < 64) : (value < 0 && value > -64),
              $sformatf("%s, x %0d, step %0d a pair: free FFE_COEF[%0d] expected to move %s from 0 by less than 64, seen %0d",
                        what, best_x, best_step, k, upper ? "up" : "down", value));
      else
        check(data == sign_extend(32'(coef[k]), 32),
              $sformatf("%s, x %0d, step %0d a pair: FFE_COEF[%0d] expected to hold at its limit %0d, seen %0d (%h)",
                        what, best_x, best_step, k, coef[k], value, data));
    end
  endtask

  task automatic run_ffe_limits();
    bring_up();
    count_taps();
    reg_write(ADDR_CTRL, CTRL_FROZEN);
    reg_write(ADDR_STEP, 32'h240);
    adc_value = 8'd1;
    adc_release();

    ffe_limit_case(1'b1, 2, "FFE upper limit, tap 2 free");
    ffe_limit_case(1'b1, 0, "FFE upper limit, tap 0 free");
    ffe_limit_case(1'b0, 2, "FFE lower limit, tap 2 free");
    ffe_limit_case(1'b0, 0, "FFE lower limit, tap 0 free");
    expect_no_restart("FFE limits");
  endtask

  // PREDICTOR LIMITS
  // FFE at its reset taps and x = 40 give y = 640 and r6 = 8 on every
  // symbol. Seven taps sit at one limit, where each adds a multiple of 4096
  // to the sum (or -1 at the upper limit), so the free tap alone sets the
  // prediction and with it the sign of every step.
  localparam int PRED_SAMPLE = 40;

  task automatic pred_limit_case(input bit upper, input int free_tap, input int free_value, input int mu,
                                 input string what);
    int          taps [PRED_TAPS];
    int          y;
    int          r6;
    longint      sum;
    int          prediction;
    int          e;
    int          e5;
    longint      step;
    longint      accumulator;
    int          expected_low;
    int          expected_high;
    logic [31:0] data;
    int          value;

    for (int k = 0; k < PRED_TAPS; k++)
      taps[k] = (k == free_tap) ? free_value : (upper ? PRED_MAX : PRED_MIN);

    y = int'(wrap_bits(16 * PRED_SAMPLE, 12));
    r6 = int'(wrap_bits(y - 512, 10) >>> 4);
    sum = 0;
    for (int k = 0; k < PRED_TAPS; k++)
      sum += longint'(taps[k]) * r6;
    prediction = int'(wrap_bits(sum >>> 3, 12));
    e = slicer_error(wrap_bits(y - prediction, 12));
    e5 = 2 * (e >>> 5) + 1;
    step = round_shift(2 * longint'(e5) * r6, mu + 1);
    if (upper ? step <= 0 : step >= 0) begin
      fail($sformatf("%s: the stimulus gives a step of %0d, not towards the limit", what, step));
      return;
    end

    // free tap range, first step largest
    accumulator = longint'(free_value) * 1024 + step * 3 * ADAPT_CYCLES;
    expected_low = upper ? free_value + 1 : int'(accumulator >>> 10);
    expected_high = upper ? int'(accumulator >>> 10) : free_value - 1;

    reg_write(ADDR_CTRL, CTRL_FROZEN);
    for (int k = 0; k < PRED_TAPS; k++)
      reg_write(ADDR_PRED + 12'(4 * k), 32'(taps[k]));
    reg_write(ADDR_STEP, 32'h043 | (32'(mu) << 8));
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    reg_write(ADDR_CTRL, CTRL_FFE_FREEZE | CTRL_ECHO_FREEZE);
    repeat (ADAPT_CYCLES) @(posedge clk_core);
    reg_write(ADDR_CTRL, CTRL_FROZEN);

    for (int k = 0; k < PRED_TAPS; k++) begin
      reg_read(ADDR_PRED + 12'(4 * k), data);
      value = int'($signed(data));
      if (k == free_tap)
        check(value >= expected_low && value <= expected_high,
              $sformatf("%s, step %0d a pair: free PRED_TAP[%0d] expected from %0d to %0d, seen %0d",
                        what, step, k, expected_low, expected_high, value));
      else
        check(data == sign_extend(32'(taps[k]), 32),
              $sformatf("%s, step %0d a pair: PRED_TAP[%0d] expected to hold at its limit %0d, seen %0d (%h)",
                        what, step, k, taps[k], value, data));
    end
  endtask

  task automatic run_pred_limits();
    bring_up();
    reg_write(ADDR_CTRL, CTRL_FROZEN);
    adc_value = 8'(PRED_SAMPLE);
    adc_release();

    // A step of -2 at the lower limit: a limit that left the accumulator's
    // fraction above its floor then shows in the tap for the whole run.
    pred_limit_case(1'b0, 0, 256, 5, "predictor lower limit, tap 0 free");
    pred_limit_case(1'b0, 7, 256, 5, "predictor lower limit, tap 7 free");
    pred_limit_case(1'b1, 0, 0, 0, "predictor upper limit, tap 0 free");
    pred_limit_case(1'b1, 7, 0, 0, "predictor upper limit, tap 7 free");
    expect_no_restart("predictor limits");
  endtask

  // HELD TRANSFERS
  // Transfers run back to back. Before each address phase the bus shows
  // IDLE with random address and control for a set number of cycles, which
  // fall in the wait states of the transfer before it, and hwdata is random
  // after the first data-phase cycle, where the write data is taken.
  localparam int PIPE_MAX = 96;

  logic        pipe_write [PIPE_MAX];
  logic [11:0] pipe_address [PIPE_MAX];
  logic [31:0] pipe_data [PIPE_MAX];
  logic [31:0] pipe_expected [PIPE_MAX];
  int          pipe_delay [PIPE_MAX];
  logic [31:0] pipe_read [PIPE_MAX];
  logic        pipe_error [PIPE_MAX];
  logic        pipe_done [PIPE_MAX];
  int          pipe_count = 0;

  // values as last written
  logic [31:0] shadow_ctrl = 32'h0;
  logic [31:0] shadow_step = 32'h243;
  logic [31:0] shadow_track = 32'h0;
  logic [31:0] shadow_ffe [MAX_FFE_TAPS];
  logic [31:0] shadow_pred [PRED_TAPS];

  task automatic pipe_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] expected, input int delay);
    if (pipe_count >= PIPE_MAX) begin
      fail("held transfers: list full");
      return;
    end
    pipe_write[pipe_count] = write;
    pipe_address[pipe_count] = address;
    pipe_data[pipe_count] = data;
    pipe_expected[pipe_count] = expected;
    pipe_delay[pipe_count] = delay;
    pipe_done[pipe_count] = 1'b0;
    pipe_count++;
  endtask

  task automatic pipe_run();
    int          next;
    int          active;
    int          delay;
    int          data_cycles;
    int          guard;
    bit          driving;
    logic        ready_now;
    logic        resp_now;
    logic [31:0] read_now;

    next = 0;
    active = -1;
    delay = pipe_delay[0];
    data_cycles = 0;
    driving = 1'b0;
    guard = 0;
    @(posedge hclk);
    while (next < pipe_count || active >= 0) begin
      #1;
      if (active >= 0 && pipe_write[active] && data_cycles == 0)
        hwdata = pipe_data[active];
      else
        hwdata = random_word();
      if (!driving && next < pipe_count && delay == 0) begin
        driving = 1'b1;
        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr = pipe_address[next];
        hwrite = pipe_write[next];
        hsize = 3'b010;
      end else if (!driving) begin
        if (delay > 0)
          delay--;
        bus_idle();
      end

      @(negedge hclk);
      ready_now = hreadyout;
      resp_now = hresp;
      read_now = hrdata;
      @(posedge hclk);
      guard++;
      if (guard > 64 * PIPE_MAX) begin
        fail("held transfers: the list did not complete");
        break;
      end
      if (ready_now) begin
        if (active >= 0) begin
          pipe_read[active] = read_now;
          pipe_error[active] = resp_now;
          pipe_done[active] = 1'b1;
        end
        active = -1;
        if (driving) begin
          active = next;
          next++;
          driving = 1'b0;
          delay = (next < pipe_count) ? pipe_delay[next] : 0;
        end
        data_cycles = 0;
      end else begin
        data_cycles++;
        if (data_cycles > 64) begin
          fail($sformatf("held transfers: transfer %0d got no response within 64 hclk cycles", active));
          break;
        end
      end
    end
    #1;
    bus_idle();

    for (int i = 0; i < pipe_count; i++) begin
      if (!pipe_done[i])
        fail($sformatf("held transfers: transfer %0d (%s %h) did not complete", i, pipe_write[i] ? "write" : "read",
                       pipe_address[i]));
      else if (pipe_error[i])
        fail($sformatf("held transfers: transfer %0d (%s %h) expected OKAY, seen ERROR", i,
                       pipe_write[i] ? "write" : "read", pipe_address[i]));
      else if (!pipe_write[i] && pipe_read[i] !== pipe_expected[i])
        fail($sformatf("held transfers: transfer %0d, read of %h: expected %h, seen %h", i, pipe_address[i],
                       pipe_expected[i], pipe_read[i]));
    end
  endtask

  // random access to a register kept in clear
  task automatic pipe_add_random(input int delay);
    logic [31:0] choice;
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] expected;
    int          k;
    bit          write;
    choice = random_word();
    data = random_word();
    write = choice[0];
    k = 0;
    case (choice[3:1])
      3'd0: begin
        address = ADDR_CTRL;
        // tracker_enable and restart stay 0
        data = data & 32'hFFFF_FEF7;
        if (write)
          shadow_ctrl = data & 32'h7;
        expected = shadow_ctrl;
      end
      3'd1: begin
        address = ADDR_STEP;
        if (write)
          shadow_step = data & 32'hFFF;
        expected = shadow_step;
      end
      3'd2: begin
        address = ADDR_TRACK;
        if (write)
          shadow_track = data & 32'hFFFF;
        expected = shadow_track;
      end
      3'd3, 3'd4: begin
        k = int'(choice[11:4]) % ffe_taps;
        address = ADDR_FFE + 12'(4 * k);
        if (write)
          shadow_ffe[k] = sign_extend(data, ffe_width(k));
        expected = shadow_ffe[k];
      end
      3'd5, 3'd6: begin
        k = int'(choice[6:4]);
        address = ADDR_PRED + 12'(4 * k);
        if (write)
          shadow_pred[k] = sign_extend(data, 13);
        expected = shadow_pred[k];
      end
      default: begin
        write = 1'b0;
        address = choice[4] ? ADDR_ID : ADDR_HSTATUS;
        expected = choice[4] ? ID_VALUE : 32'h0;
      end
    endcase
    pipe_add(write, address, data, expected, delay);
  endtask

  task automatic run_held_list();
    int delay;
    pipe_count = 0;
    for (int k = 0; k < MAX_FFE_TAPS; k++)
      shadow_ffe[k] = (k == 2) ? 32'd256 : 32'd0;
    for (int k = 0; k < PRED_TAPS; k++)
      shadow_pred[k] = 32'h0;

    // successor on the bus at once
    pipe_add(1'b1, ADDR_STEP, 32'h0000_0A5C, 32'h0, 0);
    pipe_add(1'b0, ADDR_STEP, 32'h0, 32'h0000_0A5C, 0);
    pipe_add(1'b1, ADDR_PRED + 12'h00C, 32'hFFFF_F5A3, 32'h0, 0);
    pipe_add(1'b1, ADDR_TRACK, 32'h0000_C3A5, 32'h0, 0);
    pipe_add(1'b0, ADDR_PRED + 12'h00C, 32'h0, 32'hFFFF_F5A3, 0);
    pipe_add(1'b0, ADDR_TRACK, 32'h0, 32'h0000_C3A5, 0);
    shadow_step = 32'h0000_0A5C;
    shadow_pred[3] = 32'hFFFF_F5A3;
    shadow_track = 32'h0000_C3A5;

    // successor after 0 to 11 cycles
    for (int i = 0; i < 72; i++) begin
      delay = int'(random_word() % 12);
      pipe_add_random(delay);
    end
    pipe_run();

    // plain reads afterwards
    expect_read(ADDR_CTRL, shadow_ctrl, "held transfers, CTRL afterwards");
    expect_read(ADDR_STEP, shadow_step, "held transfers, STEP afterwards");
    expect_read(ADDR_TRACK, shadow_track, "held transfers, TRACK afterwards");
    for (int k = 0; k < ffe_taps; k++)
      expect_read(ADDR_FFE + 12'(4 * k), shadow_ffe[k], $sformatf("held transfers, FFE_COEF[%0d] afterwards", k));
    for (int k = 0; k < PRED_TAPS; k++)
      expect_read(ADDR_PRED + 12'(4 * k), shadow_pred[k], $sformatf("held transfers, PRED_TAP[%0d] afterwards", k));
  endtask

  // A write abandoned by hresetn lands whole or not at all, and nowhere else.
  localparam logic [31:0] STEP_BEFORE = 32'h0000_05A3;
  localparam logic [31:0] STEP_AFTER  = 32'h0000_0A5C;

  task automatic hresetn_write(input real offset_ns, output bit landed);
    logic        ready_now;
    logic        resp_now;
    logic [31:0] data;
    int          count;
    bit          done;

    reg_write(ADDR_STEP, STEP_BEFORE);

    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = ADDR_STEP;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(negedge hclk);
    ready_now = hreadyout;
    @(posedge hclk);
    check(ready_now, "hresetn sweep: write address phase not taken at once");
    done = 1'b0;
    fork
      begin
        #(offset_ns);
        hresetn = 1'b0;
      end
      begin
        #1;
        bus_idle();
        hwdata = STEP_AFTER;
        count = 0;
        while (!done && hresetn && count < 64) begin
          @(negedge hclk);
          ready_now = hreadyout;
          resp_now = hresp;
          if (!hresetn)
            break;
          @(posedge hclk);
          #1;
          hwdata = random_word();
          count++;
          if (ready_now) begin
            done = 1'b1;
            check(!resp_now, $sformatf("hresetn sweep, offset %.1f ns: write ended with ERROR", offset_ns));
          end
        end
      end
    join
    bus_idle();

    repeat (3) begin
      @(negedge hclk);
      check(hreadyout && !hresp, $sformatf("hresetn sweep, offset %.1f ns: expected hreadyout 1 and hresp 0 in reset, seen %b %b",
                                           offset_ns, hreadyout, hresp));
    end
    #2.2;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    data = 32'h1;
    count = 0;
    while (data[0] && count < 20) begin
      reg_read(ADDR_HSTATUS, data);
      count++;
    end
    check(!data[0], $sformatf("hresetn sweep, offset %.1f ns: HSTATUS.core_reset still set", offset_ns));

    reg_read(ADDR_STEP, data);
    landed = (data == STEP_AFTER);
    check(landed || !done, $sformatf("hresetn sweep, offset %.1f ns: write ended with OKAY before hresetn, STEP expected %h, seen %h",
                                     offset_ns, STEP_AFTER, data));
    check(data == STEP_BEFORE || data == STEP_AFTER,
          $sformatf("hresetn sweep, offset %.1f ns: STEP expected %h or %h, seen %h", offset_ns, STEP_BEFORE,
                    STEP_AFTER, data));
    expect_read(ADDR_TRACK, shadow_track, $sformatf("hresetn sweep, offset %.1f ns: TRACK", offset_ns));
    expect_read(ADDR_CTRL, shadow_ctrl, $sformatf("hresetn sweep, offset %.1f ns: CTRL", offset_ns));
  endtask

  task automatic run_held_transfers();
    bit landed;
    int landed_count;
    int trials;
    bring_up();
    count_taps();
    run_held_list();

    landed_count = 0;
    trials = 0;
    for (real offset = 0.5; offset < 120.0; offset += 2.5) begin
      hresetn_write(offset, landed);
      trials++;
      if (landed)
        landed_count++;
    end
    $display("  hresetn during a write: landed in %0d of %0d trials", landed_count, trials);
    check(landed_count > 0 && landed_count < trials,
          $sformatf("hresetn sweep: expected the write to land in some trials and not in others, landed in %0d of %0d",
                    landed_count, trials));
  endtask

  // MAIN
  initial begin
    #0.1;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "ffe_limits":     run_ffe_limits();
      "pred_limits":    run_pred_limits();
      "held_transfers": run_held_transfers();
      default:          fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  initial begin
    #200_000;
    fail($sformatf("watchdog: test=%s did not finish within 200 us", test_name));
    finish_run();
  end

endmodule
