// Decision output registers.
module rxeq_dec (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [1:0] code_even,
  input  logic [1:0] code_odd,
  output logic [3:0] dec_data,
  output logic       dec_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_data <= valid ? {code_odd, code_even} : 4'b0000;
      dec_valid <= valid;
    end
  end

endmodule
