// Two-parallel adaptive feed-forward equalizer with delayed LMS.
module rxeq_ffe #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        present,
  input  logic [7:0]  x_even,
  input  logic [7:0]  x_odd,
  output logic [11:0] y_even,
  output logic [11:0] y_odd,
  input  logic        adapt,
  input  logic [9:0]  e_even,                  // slicer cycle, registered here at t + 4
  input  logic [9:0]  e_odd,
  input  logic [3:0]  mu,
  input  logic        coef_write,
  input  logic [3:0]  coef_index,
  input  logic [11:0] coef_data,
  output logic [11:0] coef_read
);

  localparam int MAIN = 2;
  localparam int FRACTION = 10;
  localparam int SUM_WIDTH = 16;                // y is bits 15:4 of the tap sum
  localparam int GRADIENT_WIDTH = 15;
  localparam int GROUP = 4;                     // lookahead group of the tap update
  localparam int GROUPS = (GRADIENT_WIDTH + GROUP - 1) / GROUP;
  localparam int LINE = TAPS + 7;               // samples behind the input register
  localparam int STAGE_ROWS = (TAPS > 8) ? 6 : 4;   // six 3:2 levels in the product cycle

  function automatic int coef_width(int tap);
    int distance;
    distance = (tap > MAIN) ? tap - MAIN : MAIN - tap;
    return (distance >= 3) ? 9 : 12 - distance;
  endfunction

  function automatic int coef_offset(int tap);
    int total;
    total = 0;
    for (int lower = 0; lower < tap; lower++) begin
      total += coef_width(lower);
    end
    return total;
  endfunction

  function automatic logic [4*TAPS-1:0] coef_widths();
    logic [4*TAPS-1:0] widths;
    for (int tap = 0; tap < TAPS; tap++) begin
      widths[4 * tap +: 4] = 4'(coef_width(tap));
    end
    return widths;
  endfunction

  // INPUT REGISTER AND DELAY LINE
  logic [7:0]           input_even;
  logic [7:0]           input_odd;
  logic [LINE-1:0][7:0] line;                   // line[i] is x[2m-1-i] while pair m is in the input register
  logic [TAPS:0][7:0]   window;                 // window[i] is x[2m+1-i]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_even <= '0;
      input_odd <= '0;
    end else begin
      input_even <= x_even;
      input_odd <= x_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (present) begin
      line <= {line[LINE-3:0], input_even, input_odd};
    end
  end

  assign window = {line[TAPS-2:0], input_even, input_odd};

  // UPDATE CLOCK
  // The gradient is forced to 0 when a pair does not adapt, so a tap clocked without an update or a
  // write keeps its value. The gate only saves power and test_mode forces it open.
  logic update;                                 // gradient of an adapting pair is in the gradient register
  logic update_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= adapt;
    end
  end

  // The gate is open in reset so that the gated registers see a clock edge with reset low, even
  // when reset is already low at power-up and never falls.
  rxeq_clock_gate u_update_gate (
    .clk(clk),
    .enable(adapt | update | coef_write | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(update_clk)
  );

  // ERROR
  // e6 is registered here from the slicer's subtractor, so that the gradient cycle starts beside the
  // taps. The gating by adapt moves to the gradient register's input.
  logic [5:0] error_even;
  logic [5:0] error_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_even <= '0;
      error_odd <= '0;
    end else begin
      error_even <= e_even[9:4];
      error_odd <= e_odd[9:4];
    end
  end

  // STEP SIZE
  // mu is registered beside the taps, because the register file is far away and the shift by mu
  // starts the accumulator cycle. Each tap has its own copy (in gen_tap): one register for all taps
  // drove a buffer tree that took 0.9 ns of that cycle in run 38.

  // TAPS
  logic [coef_offset(TAPS)-1:0] coefficients;   // c_k at bit coef_offset(k)
  logic [TAPS-1:0][11:0]        coefficient;     // c_k sign-extended

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    localparam int WIDTH = coef_width(tap);
    localparam int ACCUMULATOR = WIDTH + FRACTION;
    localparam int HIGH = ACCUMULATOR - GRADIENT_WIDTH;
    localparam logic [ACCUMULATOR-1:0] RESET_VALUE = (tap == MAIN) ? ACCUMULATOR'(256 << FRACTION) : '0;
    localparam logic [HIGH-1:0] HIGH_MAX = {1'b0, {(HIGH - 1){1'b1}}};
    localparam logic [HIGH-1:0] HIGH_MIN = {1'b1, {(HIGH - 1){1'b0}}};

    logic [ACCUMULATOR-1:0]           accumulator;
    logic [WIDTH-1:0]                 coef;
    logic [GRADIENT_WIDTH-1:0]        gradient_next;
    logic signed [GRADIENT_WIDTH-1:0] gradient;
    logic signed [GRADIENT_WIDTH-1:0] step;
    logic [GRADIENT_WIDTH-1:0]        bit_generate;
    logic [GRADIENT_WIDTH-1:0]        bit_propagate;
    (* keep *) logic [GROUPS-1:0]     group_generate;
    (* keep *) logic [GROUPS-1:0]     group_propagate;
    logic [GROUPS:0]                  group_carry;
    logic [GRADIENT_WIDTH-1:0]        carry;
    logic [GRADIENT_WIDTH:0]          low;
    (* keep *) logic                  borrow;
    logic [HIGH-1:0]                  high;
    logic                             negative;
    logic                             ceiling;
    logic                             floor;
    logic                             write;
    logic [ACCUMULATOR-1:0]           written;
    logic [HIGH-1:0]                  high_borrow;
    logic [HIGH-1:0]                  high_carry;
    logic                             low_pass;
    logic [GRADIENT_WIDTH-1:0]        low_set;
    logic [3:0]                       step_size;
    logic [GRADIENT_WIDTH-1:0]        below_step;  // bits below mu
    logic                             half;
    logic                             rest;
    logic                             round;

    // The keep attribute stops synthesis from merging the taps' copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_size <= '0;
      end else begin
        step_size <= mu;
      end
    end

    assign coef = accumulator[ACCUMULATOR-1:FRACTION];
    assign coefficients[coef_offset(tap) +: WIDTH] = coef;
    assign coefficient[tap] = 12'(signed'(coef));

    // gradient, e6[2m] * x[2m-k] + e6[2m+1] * x[2m+1-k]
    rxeq_ffe_dot #(
      .TERMS(2),
      .DIGITS(3),
      .WIDTHS({4'd8, 4'd8}),
      .OUT_WIDTH(GRADIENT_WIDTH),
      .OUT_ROWS(1)
    ) u_gradient (
      .multipliers({error_odd, error_even}),
      .multiplicands({line[tap + 6], line[tap + 7]}),
      .rows(gradient_next)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        gradient <= '0;
      end else if (adapt) begin
        gradient <= gradient_next;
      end else begin
        gradient <= '0;
      end
    end

    // accumulator, a_k - round(g_k / 2^mu) saturated, or the written coefficient
    // The step only reaches the low 15 bits and has the gradient's sign. The high bits and both
    // limits are therefore ready from registers for either borrow out of the low bits, and the
    // borrow only picks among them at the end of the cycle.
    assign step = gradient >>> step_size;
    assign below_step = ~({GRADIENT_WIDTH{1'b1}} << step_size);

    // Rounding
    // The shifter keeps the floor, and rounding half away from zero adds one where bit mu - 1 is
    // set and the gradient is positive or has more bits below it. The one is taken from the
    // subtraction's carry in. Both terms come from registers through the decoded mask, so they
    // settle before the shifted step.
    assign half = |(gradient & below_step & ~(below_step >> 1));
    assign rest = |(gradient & (below_step >> 1));
    assign round = half & (!negative | rest);

    // low bits, a_lo + ~step + 1 - round
    // The keep attribute holds the group terms and the borrow as nets of their own. Without it the
    // area mapping folds the lookahead back into a ripple through all 15 bits.
    assign bit_generate = accumulator[GRADIENT_WIDTH-1:0] & ~step;
    assign bit_propagate = accumulator[GRADIENT_WIDTH-1:0] ^ ~step;

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_generate[group] = 1'b0;
        group_propagate[group] = 1'b1;
        for (int position = GROUP * group; position < GROUP * (group + 1) && position < GRADIENT_WIDTH; position++) begin
          group_generate[group] = bit_generate[position] | (bit_propagate[position] & group_generate[group]);
          group_propagate[group] = group_propagate[group] & bit_propagate[position];
        end
      end
    end

    assign group_carry[0] = !round;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign group_carry[group + 1] = group_generate[group] | (group_propagate[group] & group_carry[group]);
    end

    always_comb begin
      for (int position = 0; position < GRADIENT_WIDTH; position++) begin
        if (position % GROUP == 0) begin
          carry[position] = group_carry[position / GROUP];
        end else begin
          carry[position] = bit_generate[position - 1] | (bit_propagate[position - 1] & carry[position - 1]);
        end
      end
    end

    assign low = {~group_carry[GROUPS], bit_propagate ^ carry};
    assign borrow = low[GRADIENT_WIDTH];

    // limits
    assign high = accumulator[ACCUMULATOR-1:GRADIENT_WIDTH];
    assign negative = gradient[GRADIENT_WIDTH-1];
    assign ceiling = negative && high == HIGH_MAX;
    assign floor = !negative && high == HIGH_MIN;
    assign write = coef_write && (coef_index == 4'(tap));
    assign written = {coef_data[WIDTH-1:0], {FRACTION{1'b0}}};

    // high bits for each borrow
    assign high_borrow = write ? written[ACCUMULATOR-1:GRADIENT_WIDTH]
                       : floor ? HIGH_MIN
                       : negative ? high
                       : high - HIGH'(1);
    assign high_carry = write ? written[ACCUMULATOR-1:GRADIENT_WIDTH]
                      : ceiling ? HIGH_MAX
                      : negative ? high + HIGH'(1)
                      : high;

    // low bits after the limits
    assign low_pass = !write && !(floor && borrow);
    assign low_set = write ? written[GRADIENT_WIDTH-1:0] : {GRADIENT_WIDTH{ceiling && !borrow}};

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= RESET_VALUE;
      end else begin
        accumulator <= {borrow ? high_borrow : high_carry, (low[GRADIENT_WIDTH-1:0] & {GRADIENT_WIDTH{low_pass}}) | low_set};
      end
    end
  end

  // PRODUCT REGISTERS
  logic [STAGE_ROWS-1:0][SUM_WIDTH-1:0] stage_even_next;
  logic [STAGE_ROWS-1:0][SUM_WIDTH-1:0] stage_odd_next;
  logic [STAGE_ROWS-1:0][SUM_WIDTH-1:0] stage_even;
  logic [STAGE_ROWS-1:0][SUM_WIDTH-1:0] stage_odd;

  rxeq_ffe_dot #(
    .TERMS(TAPS),
    .DIGITS(4),
    .WIDTHS(coef_widths()),
    .OUT_WIDTH(SUM_WIDTH),
    .OUT_ROWS(STAGE_ROWS)
  ) u_even (
    .multipliers(window[TAPS:1]),
    .multiplicands(coefficients),
    .rows(stage_even_next)
  );

  rxeq_ffe_dot #(
    .TERMS(TAPS),
    .DIGITS(4),
    .WIDTHS(coef_widths()),
    .OUT_WIDTH(SUM_WIDTH),
    .OUT_ROWS(STAGE_ROWS)
  ) u_odd (
    .multipliers(window[TAPS-1:0]),
    .multiplicands(coefficients),
    .rows(stage_odd_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_even <= '0;
      stage_odd <= '0;
    end else begin
      stage_even <= stage_even_next;
      stage_odd <= stage_odd_next;
    end
  end

  // SUM
  logic [SUM_WIDTH-1:0] sum_even;
  logic [SUM_WIDTH-1:0] sum_odd;
  logic [11:0]          total_even;
  logic [11:0]          total_odd;

  always_comb begin
    sum_even = '0;
    sum_odd = '0;
    for (int row = 0; row < STAGE_ROWS; row++) begin
      sum_even = sum_even + stage_even[row];
      sum_odd = sum_odd + stage_odd[row];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_even <= '0;
      total_odd <= '0;
    end else begin
      total_even <= sum_even[15:4];
      total_odd <= sum_odd[15:4];
    end
  end

  // OUTPUT REGISTER
  // y is registered again beside the slicer, because the sum registers sit in the FFE array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_even <= '0;
      y_odd <= '0;
    end else begin
      y_even <= total_even;
      y_odd <= total_odd;
    end
  end

  // COEFFICIENT READ
  always_comb begin
    coef_read = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (coef_index == 4'(tap)) begin
        coef_read = coefficient[tap];
      end
    end
  end

  // ASSERTIONS
  // The gradient reads pair m four pairs deep in the delay line, so the pair and the three after it
  // must have been present on consecutive cycles.
  assert property (@(posedge clk) disable iff (!rst_n) !adapt || ($past(present, 1) && $past(present, 2) && $past(present, 3) && $past(present, 4)))
    else $error("rxeq_ffe: adapt without four consecutive present pairs before it");

endmodule
