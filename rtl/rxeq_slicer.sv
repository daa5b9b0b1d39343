// PAM4 slicer with modulo wrap, decision error and pre-prediction error.
module rxeq_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] y_even,
  input  logic [11:0] y_odd,
  input  logic [11:0] echo_even,
  input  logic [11:0] echo_odd,
  input  logic [11:0] pred_even,
  input  logic [11:0] pred_odd,
  output logic [1:0]  code_even,
  output logic [1:0]  code_odd,
  output logic [9:0]  e_even,
  output logic [9:0]  e_odd,
  output logic [9:0]  e_next_even,    // error in the slicer cycle
  output logic [9:0]  e_next_odd,
  output logic [9:0]  r_even,
  output logic [9:0]  r_odd
);

  // SUBTRACT AND WRAP
  // The 12-bit difference is the wrap, and the levels sit at odd multiples of
  // 512, so the error is the low ten bits with bit 9 inverted.
  logic [11:0] z_even;
  logic [11:0] z_odd;

  assign z_even = y_even - echo_even - pred_even;
  assign z_odd = y_odd - echo_odd - pred_odd;

  // DECISION AND ERROR
  // The error also leaves before its register, because the FFE, the echo channels and the predictor
  // each register their own copy at the same edge, placed beside them.
  assign e_next_even = {~z_even[9], z_even[8:0]};
  assign e_next_odd = {~z_odd[9], z_odd[8:0]};

  logic [9:0] pred_even_delayed;
  logic [9:0] pred_odd_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_even <= '0;
      code_odd <= '0;
      e_even <= '0;
      e_odd <= '0;
      pred_even_delayed <= '0;
      pred_odd_delayed <= '0;
    end else begin
      code_even <= z_even[11:10];
      code_odd <= z_odd[11:10];
      e_even <= e_next_even;
      e_odd <= e_next_odd;
      pred_even_delayed <= pred_even[9:0];
      pred_odd_delayed <= pred_odd[9:0];
    end
  end

  // PRE-PREDICTION ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_even <= '0;
      r_odd <= '0;
    end else begin
      r_even <= e_even + pred_even_delayed;
      r_odd <= e_odd + pred_odd_delayed;
    end
  end

endmodule
