// Eight-tap LMS ingress predictor, 2-parallel in transposed form.
module rxeq_pred (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        r_present,
  input  logic [9:0]  r_even,
  input  logic [9:0]  r_odd,
  output logic [11:0] pred_even,
  output logic [11:0] pred_odd,
  input  logic        adapt,
  input  logic [9:0]  e_even,       // slicer cycle, registered here at t + 4
  input  logic [9:0]  e_odd,
  input  logic [3:0]  mu,
  input  logic        reseed,
  input  logic [12:0] seed [8],
  input  logic        tap_write,
  input  logic [2:0]  tap_index,
  input  logic [12:0] tap_data,
  output logic [12:0] tap_read
);

  // Pairs are read on consecutive cycles within a run, and a prediction that
  // is used (pair 16 on) depends only on pairs of its own run, so the partial
  // sums and the delay line advance every cycle and need no pair strobe. The
  // low bits of r are below the scaled width r6.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] unused;
  assign unused = {r_present, r_even[3:0], r_odd[3:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // TAPS
  logic [7:0][22:0] accumulator;
  logic [7:0][12:0] tap;

  for (genvar k = 0; k < 8; k++) begin : gen_tap_value
    assign tap[k] = accumulator[k][22:10];
  end

  assign tap_read = tap[tap_index];

  // BOOTH RECODING
  // Products use radix-4 Booth digits of the short operand (r6 or e5), each
  // digit given as {negative, double, single}. A row is the selected multiple
  // in ones' complement, and the negative bits are added as a separate term.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  function automatic logic [8:0] booth_digits(input logic [5:0] value);
    booth_digits[2:0] = booth_digit({value[1:0], 1'b0});
    booth_digits[5:3] = booth_digit(value[3:1]);
    booth_digits[8:6] = booth_digit(value[5:3]);
  endfunction

  function automatic logic [14:0] tap_row(input logic [12:0] tap_value, input logic [2:0] digit);
    logic [15:0] extended;
    extended = {{2{tap_value[12]}}, tap_value, 1'b0};
    for (int k = 0; k < 15; k++)
      tap_row[k] = ((digit[0] & extended[k + 1]) | (digit[1] & extended[k])) ^ digit[2];
  endfunction

  // Three words to a sum word and a carry word, modulo 2^15.
  function automatic logic [1:0][14:0] carry_save(input logic [14:0] first, input logic [14:0] second, input logic [14:0] third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Tap times r6, modulo 2^15. The negative bits of the first two rows sit in
  // the low columns that the shifted rows leave free, so the three rows take
  // one carry-save row, and the third negative bit a half-adder row.
  function automatic logic [14:0] tap_product(input logic [12:0] tap_value, input logic [8:0] digits);
    logic [14:0]      middle;
    logic [14:0]      top;
    logic [1:0][14:0] rows;
    logic [1:0][14:0] words;
    middle = tap_row(tap_value, digits[5:3]);
    top = tap_row(tap_value, digits[8:6]);
    rows = carry_save(tap_row(tap_value, digits[2:0]), {middle[12:0], 1'b0, digits[2]}, {top[10:0], 1'b0, digits[5], 2'b0});
    words = carry_save(rows[0], rows[1], {10'b0, digits[8], 4'b0});
    tap_product = words[0] + words[1];
  endfunction

  // A sample row is seven bits wide with its sign bit inverted, which stands
  // for the sign extension less 2^6 at the row's place.
  function automatic logic [6:0] sample_row(input logic [5:0] sample, input logic [2:0] digit);
    logic [7:0] extended;
    extended = {sample[5], sample, 1'b0};
    for (int k = 0; k < 7; k++)
      sample_row[k] = ((digit[0] & extended[k + 1]) | (digit[1] & extended[k])) ^ digit[2];
    sample_row[6] = ~sample_row[6];
  endfunction

  // The sum of two products e5 times r6, modulo 2^12, in carry-save form.
  // The negative bits of the two products pair up into half adders with no
  // carry between them, and 1408 is twice -(2^6 + 2^8 + 2^10) modulo 2^12,
  // so both fit one early word beside the six rows.
  function automatic logic [1:0][11:0] pair_sum(input logic [5:0] sample_a, input logic [8:0] digits_a, input logic [5:0] sample_b, input logic [8:0] digits_b);
    logic [11:0]      negative;
    logic [1:0][14:0] rows_a;
    logic [1:0][14:0] rows_b;
    logic [1:0][14:0] level1;
    logic [1:0][14:0] level2;
    logic [1:0][14:0] level3;
    negative = 12'd1408 | {6'b0, digits_a[8] & digits_b[8], digits_a[8] ^ digits_b[8], digits_a[5] & digits_b[5], digits_a[5] ^ digits_b[5], digits_a[2] & digits_b[2], digits_a[2] ^ digits_b[2]};
    rows_a = carry_save({8'b0, sample_row(sample_a, digits_a[2:0])}, {6'b0, sample_row(sample_a, digits_a[5:3]), 2'b0}, {4'b0, sample_row(sample_a, digits_a[8:6]), 4'b0});
    rows_b = carry_save({8'b0, sample_row(sample_b, digits_b[2:0])}, {6'b0, sample_row(sample_b, digits_b[5:3]), 2'b0}, {4'b0, sample_row(sample_b, digits_b[8:6]), 4'b0});
    level1 = carry_save(rows_a[0], rows_a[1], {3'b0, negative});
    level2 = carry_save(level1[0], level1[1], rows_b[0]);
    level3 = carry_save(level2[0], level2[1], rows_b[1]);
    pair_sum[0] = level3[0][11:0];
    pair_sum[1] = level3[1][11:0];
  endfunction

  // The sum of a carry-save pair. The upper five bits are added for both
  // values of the carry out of the lower seven, and that carry selects one.
  // The plus-one adder takes its carry in through an extra low bit of ones,
  // so that synthesis does not build it as an incrementer behind the sum.
  function automatic logic [11:0] resolve(input logic [1:0][11:0] words);
    logic [7:0] low;
    logic [4:0] high;
    logic [4:0] high_carried;
    low = {1'b0, words[0][6:0]} + {1'b0, words[1][6:0]};
    high = words[0][11:7] + words[1][11:7];
    high_carried = 5'(({words[0][11:7], 1'b1} + {words[1][11:7], 1'b1}) >> 1);
    resolve = {low[7] ? high_carried : high, low[6:0]};
  endfunction

  // A 12-bit word shifted right arithmetically by 1 + 4 * coarse + fine, from
  // one-hot selects. The sign bit comes last out of the adder, so it skips the
  // shifter and fills the positions that the fill mask names.
  function automatic logic [11:0] scale(input logic [11:0] word, input logic [3:0] fine, input logic [3:0] coarse, input logic [11:0] fill);
    logic [11:0] partial;
    partial = '0;
    for (int k = 0; k < 4; k++)
      partial |= {12{fine[k]}} & ({1'b0, word[10:0]} >> (k + 1));
    scale = {12{word[11]}} & fill;
    for (int k = 0; k < 4; k++)
      scale |= {12{coarse[k]}} & (partial >> (4 * k));
  endfunction

  // ERROR
  // The error and the Booth digits of e5 are registered here from the slicer's subtractor, at the
  // same edge as the slicer's error, so that r and the gradient start from local flops. e5 is
  // {e[9:5], 1}, twice floor(e / 32) plus one, because the bare floor has a mean of -1/2 and
  // would push every tap the same way. The digits are registered once for each pair of gradients
  // (in gen_step): one register for all sixteen products drove a buffer tree that took 0.7 ns of
  // the gradient's cycle in run 38.
  logic [9:0] error_even;
  logic [9:0] error_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_even <= '0;
      error_odd <= '0;
    end else begin
      error_even <= e_even;
      error_odd <= e_odd;
    end
  end

  // R RECODING
  // r is formed again here from e and the prediction, as the slicer forms it, and its Booth digits are
  // registered at the same edge as the slicer's r. The products then start from local flops instead of
  // a slicer register with sixteen products behind it.
  logic [9:0] pred_even_delayed;
  logic [9:0] pred_odd_delayed;
  logic [5:0] r_even_next;         // r6
  logic [5:0] r_odd_next;
  logic [8:0] digits_even_next;
  logic [8:0] digits_odd_next;
  logic [8:0] digits_even;         // for taps 0 to 3
  logic [8:0] digits_odd;
  logic [8:0] digits_even_upper;   // for taps 4 to 7
  logic [8:0] digits_odd_upper;

  assign r_even_next = 6'((error_even + pred_even_delayed) >> 4);
  assign r_odd_next = 6'((error_odd + pred_odd_delayed) >> 4);
  assign digits_even_next = booth_digits(r_even_next);
  assign digits_odd_next = booth_digits(r_odd_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_even_delayed <= '0;
      pred_odd_delayed <= '0;
    end else begin
      pred_even_delayed <= pred_even[9:0];
      pred_odd_delayed <= pred_odd[9:0];
    end
  end

  // Each half of the taps has its own copy of the digits, since a single copy
  // drove a 4.8 mm buffer tree to its eight products in run 74. The keep
  // attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_even <= '0;
      digits_odd <= '0;
    end else begin
      digits_even <= digits_even_next;
      digits_odd <= digits_odd_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_even_upper <= '0;
      digits_odd_upper <= '0;
    end else begin
      digits_even_upper <= digits_even_next;
      digits_odd_upper <= digits_odd_next;
    end
  end

  // PRODUCTS
  // Only bits 14:3 of the sum reach the prediction, so products and partial
  // sums are kept modulo 2^15. The products of a pair are formed in the cycle
  // after its r is registered, with taps that hold the updates of every
  // earlier pair, since the update of this pair lands at the next edge. They
  // are registered before the partial sums, which the prediction's three
  // cycles leave room for.
  logic [7:0][14:0] product_even;    // w_k times the even r6
  logic [7:0][14:0] product_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_even <= '0;
      product_odd <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        product_even[k] <= tap_product(tap[k], k < 4 ? digits_even : digits_even_upper);
        product_odd[k] <= tap_product(tap[k], k < 4 ? digits_odd : digits_odd_upper);
      end
    end
  end

  // PARTIAL SUMS
  // Each partial sum adds the products of the newest pair to the partial sum
  // of the pair before, and the newest pair enters in the last adder.
  logic [4:1][14:0] partial_even;    // partial d completes d pairs later
  logic [3:1][14:0] partial_odd;
  logic [11:0]      sum_even;
  logic [11:0]      sum_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_even <= '0;
      partial_odd <= '0;
      sum_even <= '0;
      sum_odd <= '0;
    end else begin
      partial_even[4] <= product_odd[7];
      partial_even[3] <= product_odd[5] + product_even[6] + partial_even[4];
      partial_even[2] <= product_odd[3] + product_even[4] + partial_even[3];
      partial_even[1] <= product_odd[1] + product_even[2] + partial_even[2];
      sum_even <= 12'((product_even[0] + partial_even[1]) >> 3);
      partial_odd[3] <= product_odd[6] + product_even[7];
      partial_odd[2] <= product_odd[4] + product_even[5] + partial_odd[3];
      partial_odd[1] <= product_odd[2] + product_even[3] + partial_odd[2];
      sum_odd <= 12'((product_odd[0] + product_even[1] + partial_odd[1]) >> 3);
    end
  end

  // PREDICTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_even <= '0;
      pred_odd <= '0;
    end else begin
      pred_even <= sum_even;
      pred_odd <= sum_odd;
    end
  end

  // LMS DELAY LINE
  // Stage s holds the r6 of the pair s + 1 older than the one in the slicer,
  // so in the error cycle of pair m stages 4 to 8 hold pairs m - 5 to m - 9.
  logic [7:1][5:0] history_even;
  logic [8:1][5:0] history_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_even <= '0;
      history_odd <= '0;
    end else begin
      history_even[1] <= r_even[9:4];
      history_odd[1] <= r_odd[9:4];
      for (int s = 2; s <= 7; s++)
        history_even[s] <= history_even[s - 1];
      for (int s = 2; s <= 8; s++)
        history_odd[s] <= history_odd[s - 1];
    end
  end

  // GRADIENT
  logic [7:0][11:0] step;
  logic [7:0][11:0] gradient;
  logic [7:0]       half;            // bit mu of the sum, the first one shifted out
  logic [7:0]       rest;            // bits below mu not all zero
  logic [7:0]       gradient_half;
  logic [7:0]       gradient_rest;
  logic             update;
  logic [3:0]       shift_fine;      // one-hot, mu[1:0]
  logic [3:0]       shift_coarse;    // one-hot, mu[3:2]
  logic [11:0]      shift_fill;      // bits that take the sign
  logic [10:0]      half_select;     // one-hot, mu below 11
  logic             half_sign;       // mu of 11 or more selects the sign
  logic [11:0]      rest_mask;       // bits below mu

  // The step is shifted by mu + 1 for the doubled e5. mu is decoded here, in
  // parallel with the products, into the selects of a two-level shifter.
  assign shift_fine = 4'b1 << mu[1:0];
  assign shift_coarse = 4'b1 << mu[3:2];
  assign shift_fill = ~(12'hfff >> ({1'b0, mu} + 5'd2));

  // Rounding
  // The step is rounded half away from zero. The shifter keeps its floor, and
  // the bits that decide the rounding are taken from the resolved sum beside
  // it and registered with the gradient. The tap adder then adds one where bit
  // mu is set and the sum is positive or has more bits below.
  assign half_select = 11'(16'b1 << mu);
  assign half_sign = mu >= 4'd11;
  assign rest_mask = ~(12'hfff << mu);

  for (genvar i = 0; i < 4; i++) begin : gen_step
    logic [8:0]       error_digits_even;
    logic [8:0]       error_digits_odd;
    logic [1:0][11:0] words_even;
    logic [1:0][11:0] words_odd;
    logic [11:0]      resolved_even;
    logic [11:0]      resolved_odd;

    // The keep attribute stops synthesis from merging the pairs' copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_digits_even <= '0;
        error_digits_odd <= '0;
      end else begin
        error_digits_even <= booth_digits({e_even[9:5], 1'b1});
        error_digits_odd <= booth_digits({e_odd[9:5], 1'b1});
      end
    end

    assign words_even = pair_sum(history_even[4 + i], error_digits_even, history_odd[4 + i], error_digits_odd);
    assign words_odd = pair_sum(history_odd[5 + i], error_digits_even, history_even[4 + i], error_digits_odd);
    assign resolved_even = resolve(words_even);
    assign resolved_odd = resolve(words_odd);
    assign step[2 * i] = scale(resolved_even, shift_fine, shift_coarse, shift_fill);
    assign step[2 * i + 1] = scale(resolved_odd, shift_fine, shift_coarse, shift_fill);
    assign half[2 * i] = |(resolved_even[10:0] & half_select) | (resolved_even[11] & half_sign);
    assign half[2 * i + 1] = |(resolved_odd[10:0] & half_select) | (resolved_odd[11] & half_sign);
    assign rest[2 * i] = |(resolved_even & rest_mask);
    assign rest[2 * i + 1] = |(resolved_odd & rest_mask);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient <= '0;
      gradient_half <= '0;
      gradient_rest <= '0;
      update <= 1'b0;
    end else begin
      gradient <= step;
      gradient_half <= half;
      gradient_rest <= rest;
      update <= adapt;
    end
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) digits_even == booth_digits(r_even[9:4]) && digits_odd == booth_digits(r_odd[9:4]))
    else $error("rxeq_pred: r formed from e and the prediction differs from the slicer's r");
  /* verilator lint_on SYNCASYNCNET */

  // ACCUMULATORS
  // Each tap has its own clock gate, so a tap that is neither updated, seeded
  // nor written holds without a feedback multiplexer.
  for (genvar k = 0; k < 8; k++) begin : gen_tap
    logic [22:0] value;
    logic        enable;
    logic        gated_clk;
    logic        written;
    logic        load;
    logic [12:0] load_data;
    logic        round;
    logic [12:0] low;                // low half plus the rounded gradient, carry in bit 12
    logic [10:0] high_up;            // high half after a low carry
    logic [10:0] high_down;          // high half without one
    logic        at_max;
    logic        at_min;
    logic        negative;
    logic [22:0] carried;            // next value if the low half carries
    logic [22:0] plain;
    logic [22:0] next_value;

    assign written = tap_write && (tap_index == 3'(k));
    // open in reset, so the gated registers take their reset even with no falling edge on rst_n
    assign enable = written || reseed || update || !rst_n;

    rxeq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    // Carry-select update
    // The low half adds the gradient's twelve bits as unsigned, so the high
    // half can only stay, rise by one or fall by one. Both outcomes, their
    // saturation and the write or reseed are settled while the low half adds,
    // and the low carry then picks one. A saturated value keeps its high half
    // and fills the low half. The rounding enters as the adder's carry in, on
    // an extra low bit so that it is not built as an incrementer behind the sum.
    // A rounded step of zero from a gradient of -1 carries and keeps the value.
    assign round = gradient_half[k] & (!gradient[k][11] | gradient_rest[k]);
    assign low = 13'(({1'b0, value[11:0], 1'b1} + {1'b0, gradient[k], round}) >> 1);
    assign at_max = value[22:12] == 11'h3ff;
    assign at_min = value[22:12] == 11'h400;
    assign negative = gradient[k][11];
    assign high_up = value[22:12] + {10'b0, !negative && !at_max};
    assign high_down = value[22:12] - {10'b0, negative && !at_min};
    assign load = written || reseed;
    assign load_data = written ? tap_data : seed[k];

    always_comb begin
      if (load) begin
        carried = {load_data, 10'b0};
        plain = {load_data, 10'b0};
      end else begin
        carried[22:12] = high_up;
        carried[11:0] = (!negative && at_max) ? 12'hfff : low[11:0];
        plain[22:12] = high_down;
        plain[11:0] = (negative && at_min) ? 12'h000 : low[11:0];
      end
    end

    assign next_value = low[12] ? carried : plain;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= next_value;
    end

    assign accumulator[k] = value;
  end

endmodule
