// Unit testbench of rxeq_ffe, driven and checked cycle by cycle from a vector file.
module tb_rxeq_ffe;

  parameter int TAPS = 8;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        present;
  logic [7:0]  x_even;
  logic [7:0]  x_odd;
  logic [11:0] y_even;
  logic [11:0] y_odd;
  logic        adapt;
  logic [9:0]  e_even;
  logic [9:0]  e_odd;
  logic [3:0]  mu;
  logic        coef_write;
  logic [3:0]  coef_index;
  logic [11:0] coef_data;
  logic [11:0] coef_read;

  rxeq_ffe #(
    .TAPS(TAPS)
  ) u_ffe (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .present(present),
    .x_even(x_even),
    .x_odd(x_odd),
    .y_even(y_even),
    .y_odd(y_odd),
    .adapt(adapt),
    .e_even(e_even),
    .e_odd(e_odd),
    .mu(mu),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .coef_read(coef_read)
  );

  // ACCUMULATORS
  // The fraction bits of a coefficient reach no port, so the bench reads each accumulator in full,
  // sign-extended to the widest one.
  logic [TAPS-1:0][21:0] accumulator;

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_accumulator
    assign accumulator[tap] = 22'(signed'(u_ffe.gen_tap[tap].accumulator));
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  // Inputs are driven 1 ns after an edge and outputs are compared 3 ns later, inside the same cycle.
  string       path;
  integer      file;
  integer      count;
  integer      cycle;
  integer      checks;
  integer      errors;
  logic        check_y;
  logic [11:0] expect_even;
  logic [11:0] expect_odd;
  logic        check_coef;
  logic [11:0] expect_coef;
  logic        check_accumulator;
  logic [21:0] expect_accumulator;
  logic        quiet;

  // Movement of the accumulators over the quiet cycles, in accumulator LSB (1024 to a coefficient LSB)
  localparam int QUIET_MEAN_LIMIT = 128;
  localparam int QUIET_EXCURSION_LIMIT = 512;
  integer      quiet_cycles;
  integer      quiet_first [TAPS];
  integer      quiet_offset [TAPS];
  integer      quiet_total;
  integer      quiet_excursion;

  // rst_n starts high so that the first vector gives the asynchronous reset a falling edge.
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    present = 1'b0;
    x_even = '0;
    x_odd = '0;
    adapt = 1'b0;
    e_even = '0;
    e_odd = '0;
    mu = '0;
    coef_write = 1'b0;
    coef_index = '0;
    coef_data = '0;
    cycle = 0;
    checks = 0;
    errors = 0;
    quiet_cycles = 0;
    quiet_excursion = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL tb_rxeq_ffe: no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL tb_rxeq_ffe: cannot open %s", path);
      $finish;
    end
    #1;
    forever begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      rst_n, test_mode, present, x_even, x_odd, adapt, e_even, e_odd, mu,
                      coef_write, coef_index, coef_data, check_y, expect_even, expect_odd, check_coef, expect_coef,
                      check_accumulator, expect_accumulator, quiet);
      if (count != 20) begin
        break;
      end
      #3;
      if (check_y) begin
        checks = checks + 1;
        if (y_even !== expect_even || y_odd !== expect_odd) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: y %h %h, expected %h %h", cycle, y_even, y_odd, expect_even, expect_odd);
          end
        end
      end
      if (check_coef) begin
        checks = checks + 1;
        if (coef_read !== expect_coef) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: coef_read[%0d] %h, expected %h", cycle, coef_index, coef_read, expect_coef);
          end
        end
      end
      if (check_accumulator) begin
        checks = checks + 1;
        if (accumulator[coef_index] !== expect_accumulator) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: accumulator[%0d] %h, expected %h", cycle, coef_index, accumulator[coef_index],
                     expect_accumulator);
          end
        end
      end
      if (quiet) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (quiet_cycles == 0) begin
            quiet_first[tap] = $signed(accumulator[tap]);
          end
          quiet_offset[tap] = $signed(accumulator[tap]) - quiet_first[tap];
          if (quiet_offset[tap] > quiet_excursion) begin
            quiet_excursion = quiet_offset[tap];
          end
          if (-quiet_offset[tap] > quiet_excursion) begin
            quiet_excursion = -quiet_offset[tap];
          end
        end
        quiet_cycles = quiet_cycles + 1;
      end
      @(posedge clk);
      #1;
      cycle = cycle + 1;
    end
    $fclose(file);

    // The floor of a small step is +1 or 0 on a coefficient, so it moves every coefficient up together.
    if (quiet_cycles != 0) begin
      quiet_total = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        quiet_total = quiet_total + quiet_offset[tap];
      end
      $display("quiet cycles: %0d, mean accumulator movement %0.1f, largest excursion %0d (limits %0d, %0d)",
               quiet_cycles, quiet_total / real'(TAPS), quiet_excursion, QUIET_MEAN_LIMIT, QUIET_EXCURSION_LIMIT);
      if (quiet_total > TAPS * QUIET_MEAN_LIMIT || -quiet_total > TAPS * QUIET_MEAN_LIMIT
          || quiet_excursion > QUIET_EXCURSION_LIMIT) begin
        errors = errors + 1;
        $display("FAIL quiet cycles: the accumulators moved beyond the limits");
      end
    end
    if (cycle == 0 || checks == 0) begin
      $display("FAIL tb_rxeq_ffe: no vectors read from %s", path);
    end else if (errors != 0) begin
      $display("FAIL tb_rxeq_ffe: %0d mismatches in %0d checks over %0d cycles, TAPS %0d", errors, checks, cycle, TAPS);
    end else begin
      $display("PASS tb_rxeq_ffe: %0d checks over %0d cycles, TAPS %0d", checks, cycle, TAPS);
    end
    $finish;
  end

endmodule
