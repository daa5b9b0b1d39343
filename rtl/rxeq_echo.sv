// Back-channel echo canceller with four grouped-coefficient tables.
module rxeq_echo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_sym,
  input  logic        bc_stb,
  input  logic        read,
  input  logic        clear,
  output logic        clear_done,
  output logic [11:0] echo_even,
  output logic [11:0] echo_odd,
  input  logic        writeback,
  input  logic [9:0]  e_even,       // slicer cycle, registered here at t + 4
  input  logic [9:0]  e_odd,
  input  logic [3:0]  mu
);

  // BACK-CHANNEL INPUT REGISTERS
  logic strobe;
  logic symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      symbol <= 1'b0;
    end else begin
      strobe <= bc_stb;
      symbol <= bc_sym;
    end
  end

  // BACK-CHANNEL STATE
  // Bit 20 keeps the symbol shifted out by the latest strobe, so the write
  // address can be rebuilt from the state instead of a six-deep delay line.
  logic [20:0] history;
  logic [2:0]  index;
  logic [2:0]  strobe_age;       // edges since the latest strobe, saturates at 5
  logic [2:0]  cancel_count;     // write-backs still to drop after an off-grid strobe
  logic        off_grid;
  logic [20:0] history_next;
  logic [2:0]  index_next;

  assign off_grid = strobe && (index != 3'd7);
  assign history_next = strobe ? {history[19:0], symbol} : history;
  assign index_next = strobe ? 3'd0 : index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      index <= '0;
      strobe_age <= 3'd5;
      cancel_count <= '0;
    end else begin
      history <= history_next;
      index <= index_next;
      if (strobe)
        strobe_age <= '0;
      else if (strobe_age != 3'd5)
        strobe_age <= strobe_age + 3'd1;
      if (off_grid)
        cancel_count <= 3'd5;
      else if (cancel_count != '0)
        cancel_count <= cancel_count - 3'd1;
    end
  end

  // READ ADDRESS
  logic            read_enable;
  logic [3:0][7:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= read;
      if (read) begin
        for (int g = 0; g < 4; g++)
          read_address[g] <= {history_next[5*g +: 5], index_next};
      end
    end
  end

  // TABLES
  logic [3:0][31:0] read_data;
  logic             write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;

  rxeq_ram_2p256x32 u_ram0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  rxeq_ram_2p256x32 u_ram1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  rxeq_ram_2p256x32 u_ram2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  rxeq_ram_2p256x32 u_ram3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

  // ENTRY PIPELINE
  // The first stage takes the macro outputs with no logic in front, because
  // the read leaves only about 1.2 ns of the cycle at the slow corner.
  logic [3:0][31:0] entry_1;
  logic [3:0][31:0] entry_2;
  logic [3:0][31:0] entry_3;
  logic [3:0][31:0] entry_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_1 <= '0;
      entry_2 <= '0;
      entry_3 <= '0;
      entry_4 <= '0;
    end else begin
      entry_1 <= read_data;
      entry_2 <= entry_1;
      entry_3 <= entry_2;
      entry_4 <= entry_3;
    end
  end

  // PAIR SUMS AND ESTIMATE
  // Sums are kept modulo 2^16, which is all that bits 15:4 of the total need.
  logic [15:0] sum_a_even;
  logic [15:0] sum_a_odd;
  logic [15:0] sum_b_even;
  logic [15:0] sum_b_odd;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a_even <= '0;
      sum_a_odd <= '0;
      sum_b_even <= '0;
      sum_b_odd <= '0;
      echo_even <= '0;
      echo_odd <= '0;
    end else begin
      sum_a_even <= entry_1[0][15:0] + entry_1[1][15:0];
      sum_a_odd <= entry_1[0][31:16] + entry_1[1][31:16];
      sum_b_even <= entry_1[2][15:0] + entry_1[3][15:0];
      sum_b_odd <= entry_1[2][31:16] + entry_1[3][31:16];
      echo_even <= 12'((sum_a_even + sum_b_even) >> 4);
      echo_odd <= 12'((sum_a_odd + sum_b_odd) >> 4);
    end
  end

  // SCALED ERROR
  // The scaled error is formed in the slicer cycle and registered once for each channel, so that
  // every copy is placed at its channel mouth and the update cycle holds only the saturating add.
  // The copies are equal, so their registers are kept apart from synthesis merging.
  // The error passes only two AND-OR levels of four, on mu[1:0] and then on mu[3:2], whose selects
  // are decoded from mu, which settles long before the error. The sign reaches the top bits through
  // a mask of its own. The keep attribute holds the selects, the first level and the sign terms as
  // nets, since the area mapping otherwise folds them into a longer chain behind each error bit.
  logic [13:0]                   error_even;       // e * 16
  logic [13:0]                   error_odd;
  (* keep *) logic [3:0]         fine;             // mu[1:0] decoded
  (* keep *) logic [3:0]         coarse;           // mu[3:2] decoded
  (* keep *) logic [12:0]        fine_even;        // bits 12:0 shifted by mu[1:0]
  (* keep *) logic [12:0]        fine_odd;
  logic [12:0]                   magnitude_even;   // bits 12:0 shifted by mu
  logic [12:0]                   magnitude_odd;
  logic [13:0]                   fill;             // bits that take the sign
  (* keep *) logic [13:0]        sign_even;        // sign on the masked bits
  (* keep *) logic [13:0]        sign_odd;
  logic [9:0]                    half_select;      // e bit at 2^(mu - 1) of e * 16
  logic [9:0]                    rest_mask;        // e bits below it
  logic                          half_next_even;
  logic                          half_next_odd;
  logic                          rest_next_even;
  logic                          rest_next_odd;
  logic [1:0]                    round_a_even;     // half and rest, tables 0 and 1
  logic [1:0]                    round_a_odd;
  logic [1:0]                    round_b_even;     // tables 2 and 3
  logic [1:0]                    round_b_odd;
  logic signed [13:0]            delta_next_even;
  logic signed [13:0]            delta_next_odd;
  logic signed [13:0]            delta_a_even;     // tables 0 and 1
  logic signed [13:0]            delta_a_odd;
  logic signed [13:0]            delta_b_even;     // tables 2 and 3
  logic signed [13:0]            delta_b_odd;

  assign error_even = {e_even, 4'b0000};
  assign error_odd = {e_odd, 4'b0000};
  assign fine = 4'b0001 << mu[1:0];
  assign coarse = 4'b0001 << mu[3:2];

  always_comb begin
    fine_even = '0;
    fine_odd = '0;
    for (int amount = 0; amount < 4; amount++) begin
      fine_even = fine_even | ({13{fine[amount]}} & (error_even[12:0] >> amount));
      fine_odd = fine_odd | ({13{fine[amount]}} & (error_odd[12:0] >> amount));
    end

    magnitude_even = '0;
    magnitude_odd = '0;
    for (int amount = 0; amount < 4; amount++) begin
      magnitude_even = magnitude_even | ({13{coarse[amount]}} & (fine_even >> (4 * amount)));
      magnitude_odd = magnitude_odd | ({13{coarse[amount]}} & (fine_odd >> (4 * amount)));
    end

    for (int position = 0; position < 14; position++) begin
      fill[position] = 5'(position) + 5'(mu) >= 5'd13;
    end
  end

  // Rounding
  // The delta is rounded half away from zero. The shift keeps the floor, and the bit below the
  // result and whether any lower bit is set are registered with it. The update adds the rounding
  // as its carry in, since the sign is then a register.
  assign half_select = 10'(16'b1 << mu >> 5);
  assign rest_mask = 10'(~(16'hffff << mu) >> 5);
  assign half_next_even = |(e_even & half_select) | (e_even[9] & (mu == 4'd15));
  assign half_next_odd = |(e_odd & half_select) | (e_odd[9] & (mu == 4'd15));
  assign rest_next_even = |(e_even & rest_mask);
  assign rest_next_odd = |(e_odd & rest_mask);

  assign sign_even = {14{error_even[13]}} & fill;
  assign sign_odd = {14{error_odd[13]}} & fill;
  assign delta_next_even = {1'b0, magnitude_even} | sign_even;
  assign delta_next_odd = {1'b0, magnitude_odd} | sign_odd;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_a_even <= '0;
      delta_a_odd <= '0;
      round_a_even <= '0;
      round_a_odd <= '0;
    end else begin
      delta_a_even <= delta_next_even;
      delta_a_odd <= delta_next_odd;
      round_a_even <= {half_next_even, rest_next_even};
      round_a_odd <= {half_next_odd, rest_next_odd};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_b_even <= '0;
      delta_b_odd <= '0;
      round_b_even <= '0;
      round_b_odd <= '0;
    end else begin
      delta_b_even <= delta_next_even;
      delta_b_odd <= delta_next_odd;
      round_b_even <= {half_next_even, rest_next_even};
      round_b_odd <= {half_next_odd, rest_next_odd};
    end
  end

  // ENTRY UPDATE
  logic [3:0][31:0] updated;

  // The rounding enters through an extra low bit, as the adder's carry in.
  function automatic logic [15:0] saturated_sum(input logic [15:0] entry, input logic signed [13:0] delta, input logic [1:0] rounding);
    logic        round;
    logic [16:0] sum;
    round = rounding[1] & (~delta[13] | rounding[0]);
    sum = 17'(({entry[15], entry, 1'b1} + {{3{delta[13]}}, delta, round}) >> 1);
    if (sum[16] != sum[15])
      saturated_sum = {sum[16], {15{~sum[16]}}};
    else
      saturated_sum = sum[15:0];
  endfunction

  for (genvar g = 0; g < 2; g++) begin : gen_update_a
    assign updated[g] = {saturated_sum(entry_4[g][31:16], delta_a_odd, round_a_odd), saturated_sum(entry_4[g][15:0], delta_a_even, round_a_even)};
  end

  for (genvar g = 2; g < 4; g++) begin : gen_update_b
    assign updated[g] = {saturated_sum(entry_4[g][31:16], delta_b_odd, round_b_odd), saturated_sum(entry_4[g][15:0], delta_b_even, round_b_even)};
  end

  // CLEAR COUNTER
  logic [8:0] clear_count;
  logic       clear_write;
  logic       update_write;

  assign clear_write = clear && !clear_count[8];
  assign update_write = writeback && !off_grid && (cancel_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else begin
      if (!clear)
        clear_count <= '0;
      else if (!clear_count[8])
        clear_count <= clear_count + 9'd1;
      clear_done <= clear && clear_count[8];
    end
  end

  // WRITE PORT
  // The entry read at edge t is written at edge t + 6. Its address is that of
  // S(t - 1): the index is 5 edges behind the present one, and the history is
  // shifted back when a strobe took effect since then. A write that an
  // off-grid strobe would misplace is dropped, so the rebuilt index holds.
  logic [19:0] history_read;

  assign history_read = (strobe_age <= 3'd4) ? history[20:1] : history[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      if (clear) begin
        write_enable <= clear_write;
        for (int g = 0; g < 4; g++) begin
          write_address[g] <= clear_count[7:0];
          write_data[g] <= '0;
        end
      end else begin
        write_enable <= update_write;
        for (int g = 0; g < 4; g++) begin
          write_address[g] <= {history_read[5*g +: 5], index + 3'd3};
          write_data[g] <= updated[g];
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) !(clear && writeback))
    else $error("echo clear and write-back requested in one cycle");

  assert property (@(posedge clk) !(read_enable && write_enable && (read_address[0] == write_address[0])))
    else $error("table 0 read and written at one address in one cycle");

  assert property (@(posedge clk) !(read_enable && write_enable && (read_address[1] == write_address[1])))
    else $error("table 1 read and written at one address in one cycle");

  assert property (@(posedge clk) !(read_enable && write_enable && (read_address[2] == write_address[2])))
    else $error("table 2 read and written at one address in one cycle");

  assert property (@(posedge clk) !(read_enable && write_enable && (read_address[3] == write_address[3])))
    else $error("table 3 read and written at one address in one cycle");

endmodule
