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
  logic [3:0] drift_in;

  // DRIFT STRETCH
  // In the cycles marked drift the bench bounds every table entry's movement from its value in the
  // first such cycle, in entry LSB (1/16 of an echo LSB). The generator gives the bound from the
  // arithmetic of its stretch (+drift_limit). Every word written in the stretch is compared with
  // the tables' contents at its start, entry by entry, and the contents at the end of the run too.
  logic        drift;
  logic        drift_started;
  integer      drift_limit;
  integer      drift_cycles;
  integer      drift_writes;
  integer      drift_excursion;
  integer      drift_moved;
  integer      drift_total;
  integer      drift_end_excursion;
  integer      drift_offset;
  logic [31:0] drift_start [4][256];
  logic [31:0] drift_word;

  function automatic logic [31:0] table_word(input int g, input int a);
    case (g)
      0: table_word = dut.u_ram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      1: table_word = dut.u_ram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      2: table_word = dut.u_ram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      default: table_word = dut.u_ram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
    endcase
  endfunction

  // Movement of the larger-moving entry of a word from the same word at the start.
  function automatic integer word_movement(input logic [31:0] word, input logic [31:0] start);
    integer even;
    integer odd;
    even = $signed(word[15:0]) - $signed(start[15:0]);
    odd = $signed(word[31:16]) - $signed(start[31:16]);
    if (even < 0)
      even = -even;
    if (odd < 0)
      odd = -odd;
    word_movement = (even > odd) ? even : odd;
  endfunction

  // Each word written at an edge in the stretch.
  always @(posedge clk) begin
    if (rst_n && drift && drift_started && dut.write_enable) begin
      for (int g = 0; g < 4; g++) begin
        drift_writes = drift_writes + 1;
        if (word_movement(dut.write_data[g], drift_start[g][dut.write_address[g]]) > drift_excursion)
          drift_excursion = word_movement(dut.write_data[g], drift_start[g][dut.write_address[g]]);
      end
    end
  end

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
    drift = 1'b0;
    drift_started = 1'b0;
    drift_cycles = 0;
    drift_writes = 0;
    drift_excursion = 0;
    if (!$value$plusargs("drift_limit=%d", drift_limit))
      drift_limit = -1;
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
      status = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", strobe_pin, symbol_pin, read_in, clear_in,
                       writeback_in, e_even_in, e_odd_in, mu_in, check_echo, expected_even, expected_odd, expected_done,
                       drift_in);
      if (status != 13)
        $fatal(1, "bad stimulus line at cycle %0d", cycle);
      bc_stb = strobe_pin[0];
      bc_sym = symbol_pin[0];
      read = read_in[0];
      clear = clear_in[0];
      writeback = writeback_in[0];
      e_even = e_even_in[9:0];
      e_odd = e_odd_in[9:0];
      mu = mu_in;
      drift = drift_in[0];
      if (drift && !drift_started) begin
        for (int g = 0; g < 4; g++)
          for (int a = 0; a < 256; a++)
            drift_start[g][a] = table_word(g, a);
        drift_started = 1'b1;
      end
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
      if (drift)
        drift_cycles = drift_cycles + 1;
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
        word = table_word(g, a);
        if (word !== expected_word) begin
          errors = errors + 1;
          if (errors < 40)
            $display("ERROR table %0d word %02x: %08x, expected %08x", g, a, word, expected_word);
        end
      end
    end
    $fclose(stim);

    $display("cycles %0d, echo checks %0d, mismatches %0d, collisions %0d", cycle, echo_checks, errors, collisions);

    // The bound is reported on its own line, apart from the comparison with the reference.
    if (drift_cycles != 0) begin
      drift_moved = 0;
      drift_total = 0;
      drift_end_excursion = 0;
      for (int g = 0; g < 4; g++) begin
        for (int a = 0; a < 256; a++) begin
          drift_word = table_word(g, a);
          for (int half = 0; half < 2; half++) begin
            drift_offset = $signed(drift_word[16 * half +: 16]) - $signed(drift_start[g][a][16 * half +: 16]);
            if (drift_offset != 0) begin
              drift_moved = drift_moved + 1;
              drift_total = drift_total + drift_offset;
            end
          end
          if (word_movement(drift_word, drift_start[g][a]) > drift_end_excursion)
            drift_end_excursion = word_movement(drift_word, drift_start[g][a]);
        end
      end
      $display("drift: %0d cycles, %0d words written, largest entry movement %0d (limit %0d); at the end %0d entries moved, by %0.1f on average, %0d at most",
               drift_cycles, drift_writes, drift_excursion, drift_limit, drift_moved,
               (drift_moved == 0) ? 0.0 : drift_total / real'(drift_moved), drift_end_excursion);
      if (drift_limit < 0) begin
        errors = errors + 1;
        $display("FAIL drift bound: no +drift_limit given");
      end else if (drift_writes == 0) begin
        errors = errors + 1;
        $display("FAIL drift bound: no word written in the drift cycles");
      end else if (drift_excursion > drift_limit || drift_end_excursion > drift_limit) begin
        errors = errors + 1;
        $display("FAIL drift bound: an entry moved %0d from its start, over the limit %0d",
                 (drift_excursion > drift_end_excursion) ? drift_excursion : drift_end_excursion, drift_limit);
      end else begin
        $display("PASS drift bound: largest entry movement %0d within the limit %0d", drift_excursion, drift_limit);
      end
    end
    if (errors != 0 || collisions != 0 || echo_checks == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
