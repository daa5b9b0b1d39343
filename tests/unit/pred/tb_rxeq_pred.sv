// Unit testbench of the slicer, predictor and decision registers in their loop.
`timescale 1ns / 1ps
module tb_rxeq_pred;

  logic        clk;
  logic        rst_n;
  logic [11:0] y_even;
  logic [11:0] y_odd;
  logic [11:0] echo_even;
  logic [11:0] echo_odd;
  logic [11:0] pred_even;
  logic [11:0] pred_odd;
  logic [1:0]  code_even;
  logic [1:0]  code_odd;
  logic [9:0]  e_even;
  logic [9:0]  e_odd;
  logic [9:0]  e_next_even;
  logic [9:0]  e_next_odd;
  logic [9:0]  r_even;
  logic [9:0]  r_odd;
  logic        valid;
  logic        adapt;
  logic [3:0]  mu;
  logic        r_present;
  logic        reseed;
  logic [12:0] seed [8];
  logic        tap_write;
  logic [2:0]  tap_index;
  logic [12:0] tap_data;
  logic [12:0] tap_read;
  logic [3:0]  dec_data;
  logic        dec_valid;

  rxeq_slicer u_slicer (.*);

  rxeq_pred u_pred (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .r_present (r_present),
    .r_even    (r_even),
    .r_odd     (r_odd),
    .pred_even (pred_even),
    .pred_odd  (pred_odd),
    .adapt     (adapt),
    .e_even    (e_next_even),
    .e_odd     (e_next_odd),
    .mu        (mu),
    .reseed    (reseed),
    .seed      (seed),
    .tap_write (tap_write),
    .tap_index (tap_index),
    .tap_data  (tap_data),
    .tap_read  (tap_read)
  );

  rxeq_dec u_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (valid),
    .code_even (code_even),
    .code_odd  (code_odd),
    .dec_data  (dec_data),
    .dec_valid (dec_valid)
  );

  initial clk = 1'b0;
  always #3.333 clk = ~clk;

  // STIMULUS AND CHECKS
  string stim_file;
  integer stim;
  integer status;
  integer cycle;
  integer errors;
  integer checks;
  logic [22:0] field [44];

  // Movement of the accumulators over the quiet pairs, in accumulator LSB (1024 to a tap LSB)
  localparam int QUIET_MEAN_LIMIT = 128;
  localparam int QUIET_EXCURSION_LIMIT = 512;
  integer quiet_cycles;
  integer quiet_first [8];
  integer quiet_offset [8];
  integer quiet_total;
  integer quiet_excursion;

  task automatic compare(input string name, input logic [22:0] actual, input logic [22:0] expected, input logic [22:0] mask);
    checks = checks + 1;
    if ((actual & mask) !== (expected & mask)) begin
      errors = errors + 1;
      if (errors < 30)
        $display("ERROR cycle %0d: %s %x, expected %x", cycle, name, actual & mask, expected & mask);
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file))
      $fatal(1, "no +stim file");
    stim = $fopen(stim_file, "r");
    if (stim == 0)
      $fatal(1, "cannot open %s", stim_file);
    errors = 0;
    checks = 0;
    cycle = 0;
    quiet_cycles = 0;
    quiet_excursion = 0;
    rst_n = 1'b0;
    y_even = '0;
    y_odd = '0;
    echo_even = '0;
    echo_odd = '0;
    valid = 1'b0;
    adapt = 1'b0;
    mu = '0;
    r_present = 1'b0;
    reseed = 1'b0;
    for (int k = 0; k < 8; k++)
      seed[k] = '0;
    tap_write = 1'b0;
    tap_index = '0;
    tap_data = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while ($fscanf(stim, "%h", field[0]) == 1) begin
      for (int i = 1; i < 44; i++) begin
        status = $fscanf(stim, "%h", field[i]);
        if (status != 1)
          $fatal(1, "bad stimulus line at cycle %0d", cycle);
      end
      y_even = field[0][11:0];
      y_odd = field[1][11:0];
      echo_even = field[2][11:0];
      echo_odd = field[3][11:0];
      valid = field[4][0];
      adapt = field[5][0];
      mu = field[6][3:0];
      r_present = field[7][0];
      reseed = field[8][0];
      for (int k = 0; k < 8; k++)
        seed[k] = field[9 + k][12:0];
      tap_write = field[17][0];
      tap_index = field[18][2:0];
      tap_data = field[19][12:0];
      #2;
      if (field[20][0]) begin
        compare("pred_even", {4'b0, pred_even}, field[21], 16'h0fff);
        compare("pred_odd", {4'b0, pred_odd}, field[22], 16'h0fff);
      end
      if (field[23][0]) begin
        compare("code_even", {14'b0, code_even}, field[24], 16'h0003);
        compare("code_odd", {14'b0, code_odd}, field[25], 16'h0003);
        compare("e_even", {6'b0, e_even}, field[26], 16'h03ff);
        compare("e_odd", {6'b0, e_odd}, field[27], 16'h03ff);
      end
      if (field[28][0]) begin
        compare("r_even", {6'b0, r_even}, field[29], 16'h03ff);
        compare("r_odd", {6'b0, r_odd}, field[30], 16'h03ff);
        compare("dec_data", {12'b0, dec_data}, field[31], 16'h000f);
        compare("dec_valid", {15'b0, dec_valid}, field[32], 16'h0001);
      end
      // The low ten bits of a tap reach no port, so the accumulators are compared in full.
      if (field[33][0]) begin
        compare("tap_read", {10'b0, tap_read}, field[34], 23'h001fff);
        for (int k = 0; k < 8; k++)
          compare($sformatf("accumulator %0d", k), u_pred.accumulator[k], field[35 + k], 23'h7fffff);
      end
      if (field[43][0]) begin
        for (int k = 0; k < 8; k++) begin
          if (quiet_cycles == 0)
            quiet_first[k] = $signed(u_pred.accumulator[k]);
          quiet_offset[k] = $signed(u_pred.accumulator[k]) - quiet_first[k];
          if (quiet_offset[k] > quiet_excursion)
            quiet_excursion = quiet_offset[k];
          if (-quiet_offset[k] > quiet_excursion)
            quiet_excursion = -quiet_offset[k];
        end
        quiet_cycles = quiet_cycles + 1;
      end
      @(posedge clk);
      #1;
      cycle = cycle + 1;
    end
    $fclose(stim);

    // The floor of a small step is -1 or 0, so it moves every tap down together.
    if (quiet_cycles == 0) begin
      errors = errors + 1;
      $display("ERROR no quiet pairs in the stimulus");
    end else begin
      quiet_total = 0;
      for (int k = 0; k < 8; k++)
        quiet_total = quiet_total + quiet_offset[k];
      $display("quiet pairs: %0d cycles, mean accumulator movement %0.1f, largest excursion %0d (limits %0d, %0d)",
               quiet_cycles, quiet_total / 8.0, quiet_excursion, QUIET_MEAN_LIMIT, QUIET_EXCURSION_LIMIT);
      if (quiet_total > 8 * QUIET_MEAN_LIMIT || -quiet_total > 8 * QUIET_MEAN_LIMIT
          || quiet_excursion > QUIET_EXCURSION_LIMIT) begin
        errors = errors + 1;
        $display("ERROR quiet pairs: the accumulators moved beyond the limits");
      end
    end
    $display("cycles %0d, checks %0d, mismatches %0d", cycle, checks, errors);
    if (errors != 0 || checks == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
