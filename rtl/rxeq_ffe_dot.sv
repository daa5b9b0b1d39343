// Sum of signed products by radix-4 Booth rows and a Dadda carry-save tree.
module rxeq_ffe_dot #(
  parameter int TERMS = 2,
  parameter int DIGITS = 3,                            // multiplier digits of two bits
  parameter logic [4*TERMS-1:0] WIDTHS = {TERMS{4'd8}}, // multiplicand bits of each term
  parameter int OUT_WIDTH = 15,
  parameter int OUT_ROWS = 2                           // 1 adds the last two rows
) (
  input  logic [TERMS-1:0][2*DIGITS-1:0]     multipliers,
  input  logic [packed_width()-1:0]          multiplicands,   // term 0 in the low bits
  output logic [OUT_ROWS-1:0][OUT_WIDTH-1:0] rows
);

  // Every row and the sum are modulo 2^OUT_WIDTH. The Booth rows and the tree sit in one module so
  // that synthesis sees their constant bits even when it keeps the hierarchy.

  localparam int ROWS = TERMS * (DIGITS + 1) + 1;
  localparam int TREE_ROWS = (OUT_ROWS > 1) ? OUT_ROWS : 2;

  function automatic int width(int term);
    return int'(WIDTHS[4 * term +: 4]);
  endfunction

  function automatic int offset(int term);
    int total;
    total = 0;
    for (int lower = 0; lower < term; lower++) begin
      total += width(lower);
    end
    return total;
  endfunction

  function automatic int packed_width();
    return offset(TERMS);
  endfunction

  // Row j of a term is digit j times the multiplicand at bit 2j with its sign bit inverted, so every
  // row needs -2^(2j+width) added. These corrections are summed into one constant row.
  function automatic logic [OUT_WIDTH-1:0] correction();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (OUT_WIDTH'(1) << (2 * digit + width(term)));
      end
    end
    return total;
  endfunction

  // Each Dadda level takes the row count down to the next of 2, 3, 4, 6, 9, 13, 19, 28, 42, 63,
  // but not below TREE_ROWS.
  function automatic int next_count(int count);
    int limit;
    limit = 2;
    while ((limit * 3) / 2 < count) begin
      limit = (limit * 3) / 2;
    end
    return (limit > TREE_ROWS) ? limit : TREE_ROWS;
  endfunction

  function automatic int count_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > TREE_ROWS) begin
        count = next_count(count);
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > TREE_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][OUT_WIDTH-1:0] booth_rows;

  // BOOTH ROWS
  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    localparam int WIDTH = width(term);

    logic [2*DIGITS:0] padded;
    logic [DIGITS-1:0] negate;
    logic [WIDTH:0]    times_one;
    logic [WIDTH:0]    times_two;

    assign padded = {multipliers[term], 1'b0};
    assign times_one = {multiplicands[offset(term) + WIDTH - 1], multiplicands[offset(term) +: WIDTH]};
    assign times_two = {multiplicands[offset(term) +: WIDTH], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      localparam int KEEP = (2 * digit + WIDTH < OUT_WIDTH) ? WIDTH + 1 : OUT_WIDTH - 2 * digit;   // bits below OUT_WIDTH

      logic [2:0]      bits;
      logic            one;
      logic            two;
      logic [KEEP-1:0] product;

      assign bits = padded[2*digit +: 3];
      assign one = bits[1] ^ bits[0];
      assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign negate[digit] = bits[2];
      assign product = (({KEEP{one}} & times_one[KEEP-1:0]) | ({KEEP{two}} & times_two[KEEP-1:0])) ^ {KEEP{bits[2]}};

      // the negate bit of the digit below rides at bit 2j-2, under this row
      for (genvar position = 0; position < OUT_WIDTH; position++) begin : gen_position
        if (position == 2 * digit + WIDTH) begin : gen_sign
          assign booth_rows[term * (DIGITS + 1) + digit][position] = ~product[WIDTH];
        end else if (position >= 2 * digit && position < 2 * digit + KEEP) begin : gen_product
          assign booth_rows[term * (DIGITS + 1) + digit][position] = product[position - 2 * digit];
        end else if (digit > 0 && position == 2 * digit - 2) begin : gen_negate
          assign booth_rows[term * (DIGITS + 1) + digit][position] = negate[digit - 1];
        end else begin : gen_zero
          assign booth_rows[term * (DIGITS + 1) + digit][position] = 1'b0;
        end
      end
    end

    // negate bit of the last digit
    for (genvar position = 0; position < OUT_WIDTH; position++) begin : gen_last
      if (position == 2 * DIGITS - 2) begin : gen_negate
        assign booth_rows[term * (DIGITS + 1) + DIGITS][position] = negate[DIGITS - 1];
      end else begin : gen_zero
        assign booth_rows[term * (DIGITS + 1) + DIGITS][position] = 1'b0;
      end
    end
  end

  assign booth_rows[ROWS-1] = correction();

  // DADDA TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = count_after(level);

    logic [COUNT-1:0][OUT_WIDTH-1:0] tree;

    if (level == 0) begin : gen_input
      assign tree = booth_rows;
    end else begin : gen_reduce
      localparam int PREVIOUS = count_after(level - 1);
      localparam int COUNTERS = PREVIOUS - COUNT;

      for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
        logic [OUT_WIDTH-1:0] a;
        logic [OUT_WIDTH-1:0] b;
        logic [OUT_WIDTH-1:0] c;

        assign a = gen_level[level - 1].tree[3 * counter];
        assign b = gen_level[level - 1].tree[3 * counter + 1];
        assign c = gen_level[level - 1].tree[3 * counter + 2];
        assign tree[2 * counter] = a ^ b ^ c;
        assign tree[2 * counter + 1] = {(a[OUT_WIDTH-2:0] & b[OUT_WIDTH-2:0]) | (a[OUT_WIDTH-2:0] & c[OUT_WIDTH-2:0]) | (b[OUT_WIDTH-2:0] & c[OUT_WIDTH-2:0]), 1'b0};
      end

      for (genvar row = 3 * COUNTERS; row < PREVIOUS; row++) begin : gen_pass
        assign tree[row - COUNTERS] = gen_level[level - 1].tree[row];
      end
    end
  end

  // OUTPUT
  if (OUT_ROWS == 1) begin : gen_sum
    assign rows[0] = gen_level[LEVELS].tree[0] + gen_level[LEVELS].tree[1];
  end else begin : gen_rows
    assign rows = gen_level[LEVELS].tree;
  end

endmodule
