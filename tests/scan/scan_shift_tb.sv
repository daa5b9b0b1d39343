// Shifts a random pattern through every scan chain of the placed netlist and checks each chain's length.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 40;
  localparam int MAX_LENGTH = 2048;
  localparam int TAIL = 256;  // bits compared after each chain is full
  localparam int WINDOW = 64;  // bits that identify a measured length

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [3:0]  dec_data;
  logic        dec_valid;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Shift mode: every clock at the tester period, resets released, test_mode and scan_en high.
  wharfe_rxeq dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .adc_fclk   (clk),
    .rst_adc_n  (1'b1),
    .adc_data   (8'd0),
    .adc_ovr    (1'b0),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .bc_sym     (1'b0),
    .bc_stb     (1'b0),
    .hclk       (clk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + TAIL];
  logic observed [CHAINS][MAX_LENGTH + TAIL];
  int cycles;
  int failures;
  int seed = 32'h5ca9;

  // Smallest shift d for which the output repeats the input d edges late over a whole window, else -1
  function automatic int measured_length(int chain);
    int found;
    found = -1;
    for (int d = 1; d + WINDOW <= cycles && found < 0; d++) begin
      int wrong;
      wrong = 0;
      for (int j = d; j < d + WINDOW; j++) begin
        if (observed[chain][j] !== pattern[chain][j - d]) wrong++;
      end
      if (wrong == 0) found = d;
    end
    return found;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + TAIL;

    // Pattern bit j is applied before rising edge j + 1, and the output after edge j is sampled at the falling edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int j = 0; j < cycles; j++) pattern[chain][j] = $random(seed) & 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int j = 1; j < cycles; j++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][j] = scan_out[chain];
        scan_in[chain] = pattern[chain][j];
      end
    end

    // Every bit after the chain is full must be the input delayed by exactly the chain's length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int measured;
      wrong = 0;
      measured = measured_length(chain);
      for (int j = length[chain]; j < cycles; j++) begin
        if (observed[chain][j] !== pattern[chain][j - length[chain]]) wrong++;
      end
      if (wrong == 0 && measured == length[chain]) begin
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d edges", chain, length[chain],
                 cycles - length[chain], length[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: expected length %0d, measured %0d, %0d of %0d bits wrong", chain,
                 length[chain], measured, wrong, cycles - length[chain]);
        failures++;
      end
    end
    if (failures == 0) $display("SCAN PASS");
    $finish;
  end

endmodule
