`timescale 1ns/1ps

module wharfe_rxeq_xprop_tb;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        adc_fclk = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [7:0]  adc_data = '0;
  logic        adc_ovr = 1'b0;
  wire  [3:0]  dec_data;
  wire         dec_valid;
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
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #3.3335 clk_core = ~clk_core;
  always #5.0 hclk = ~hclk;

  initial begin
    #1.1;
    forever begin
      #1.667;
      adc_fclk = 1'b1;
      #1.667;
      adc_data = adc_data + 8'd37;
      #1.667;
      adc_fclk = 1'b0;
      #1.667;
      adc_data = adc_data ^ 8'h5A;
    end
  end

  // Back-channel strobe every 8 cycles
  integer bc_count = 0;
  always @(negedge clk_core) begin
    bc_count = bc_count + 1;
    bc_stb <= (bc_count % 8) == 0;
    bc_sym <= bc_count[4];
  end

  // CHECKS
  integer failures = 0;
  integer valid_cycles = 0;
  logic   checking = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(dec_valid) || (dec_valid !== 1'b1 && $isunknown(dec_data))) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XPROP FAIL at %t: dec_valid %b, dec_data %b", $time, dec_valid, dec_data);
      end
      if (dec_valid === 1'b1)
        valid_cycles = valid_cycles + 1;
    end
  end

  always @(posedge hclk) begin
    if (checking && ($isunknown(hreadyout) || $isunknown(hresp))) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XPROP FAIL at %t: hreadyout %b, hresp %b", $time, hreadyout, hresp);
    end
  end

  task automatic hold_reset(input integer which, input integer cycles);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_adc_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    repeat (cycles) @(posedge clk_core);
    #1.3;
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_adc_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
  endtask

  // SEQUENCE
  // Every reset is asserted at time 0 with the clocks running, so the checks
  // start at the first release, then each reset is applied alone.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(posedge clk_core);
    #1.3;
    hresetn = 1'b1;
    rst_adc_n = 1'b1;
    #2.1;
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (600) @(posedge clk_core);

    hold_reset(0, 12);
    repeat (400) @(posedge clk_core);
    hold_reset(1, 12);
    repeat (400) @(posedge clk_core);
    hold_reset(2, 12);
    repeat (100) @(posedge clk_core);

    if (valid_cycles == 0) begin
      failures = failures + 1;
      $display("XPROP FAIL: dec_valid never rose, so the valid state was not checked");
    end
    if (failures == 0)
      $display("XPROP PASS (%0d cycles with dec_valid)", valid_cycles);
    else
      $display("XPROP FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
