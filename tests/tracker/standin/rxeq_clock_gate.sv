// Behavioural stand-in of the clock gate wrapper, unit simulation only.
module rxeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && latched;

endmodule
