// Unit testbench of rxeq_echo against the reference model's cycle trace.
`timescale 1ns / 1ps
module tb_rxeq_echo;

  logic        clk;
  logic        rst_n;
  logic        bc_sym;
  logic        bc_stb;
  logic        read;
  logic        clear;
  logic        clear_done;
  logic [11:0] echo_even;
  logic [11:0] echo_odd;
  logic        writeback;
  logic [9:0]  e_even;
  logic [9:0]  e_odd;
  logic [3:0]  mu;

  rxeq_echo dut (.*);

  initial clk = 1'b0;
  always #3.333 clk = ~clk;

  // STIMULUS AND CHECKS
  string stim_file;
  string table_file;
  integer stim;
  integer status;
  integer cycle;
  integer errors;
  integer echo_checks;
  integer collisions;
  logic [3:0] strobe_pin;
  logic [3:0] symbol_pin;
  logic [3:0] read_in;
  logic [3:0] clear_in;
  logic [3:0] writeback_in;
  logic [11:0] e_even_in;
  logic [11:0] e_odd_in;
  logic [3:0] mu_in;
  logic [3:0] check_echo;
  logic [11:0] expected_even;
  logic [11:0] expected_odd;
  logic [3:0] expected_done;

  // Port A and port B of one table at one address in one cycle.
  always @(posedge clk) begin
    if (rst_n && dut.read_enable && dut.write_enable) begin
      for (int g = 0; g < 4; g++) begin
        if (dut.read_address[g] == dut.write_address[g]) begin
          $display("ERROR cycle %0d: table %0d read and written at address %02x", cycle, g, dut.read_address[g]);
          collisions = collisions + 1;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_file))
      $fatal(1, "no +stim file");
    if (!$value$plusargs("tables=%s", table_file))
      $fatal(1, "no +tables file");
    stim = $fopen(stim_file, "r");
    if (stim == 0)
      $fatal(1, "cannot open %s", stim_file);
    errors = 0;
    echo_checks = 0;
    collisions = 0;
    cycle = 0;
    rst_n = 1'b0;
    bc_sym = 1'b0;
    bc_stb = 1'b0;
    read = 1'b0;
    clear = 1'b0;
    writeback = 1'b0;
    e_even = '0;
    e_odd = '0;
    mu = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!$feof(stim)) begin
      status = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h\n", strobe_pin, symbol_pin, read_in, clear_in,
                       writeback_in, e_even_in, e_odd_in, mu_in, check_echo, expected_even, expected_odd, expected_done);
      if (status != 12)
        $fatal(1, "bad stimulus line at cycle %0d", cycle);
      bc_stb = strobe_pin[0];
      bc_sym = symbol_pin[0];
      read = read_in[0];
      clear = clear_in[0];
      writeback = writeback_in[0];
      e_even = e_even_in[9:0];
      e_odd = e_odd_in[9:0];
      mu = mu_in;
      #2;
      if (check_echo[0]) begin
        echo_checks = echo_checks + 1;
        if (echo_even !== expected_even || echo_odd !== expected_odd) begin
          errors = errors + 1;
          if (errors < 20)
            $display("ERROR cycle %0d: echo %03x %03x, expected %03x %03x", cycle, echo_even, echo_odd, expected_even, expected_odd);
        end
      end
      if (clear_done !== expected_done[0]) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR cycle %0d: clear_done %b, expected %b", cycle, clear_done, expected_done[0]);
      end
      @(posedge clk);
      #1;
      cycle = cycle + 1;
    end
    $fclose(stim);

    // TABLE CONTENTS
    stim = $fopen(table_file, "r");
    if (stim == 0)
      $fatal(1, "cannot open %s", table_file);
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 256; a++) begin
        logic [31:0] expected_word;
        logic [31:0] word;
        status = $fscanf(stim, "%h\n", expected_word);
        case (g)
          0: word = dut.u_ram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
          1: word = dut.u_ram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
          2: word = dut.u_ram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
          default: word = dut.u_ram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
        endcase
        if (word !== expected_word) begin
          errors = errors + 1;
          if (errors < 40)
            $display("ERROR table %0d word %02x: %08x, expected %08x", g, a, word, expected_word);
        end
      end
    end
    $fclose(stim);

    $display("cycles %0d, echo checks %0d, mismatches %0d, collisions %0d", cycle, echo_checks, errors, collisions);
    if (errors != 0 || collisions != 0 || echo_checks == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
