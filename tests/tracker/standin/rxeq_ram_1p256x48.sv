// Behavioural stand-in of the 256x48 single-port history RAM wrapper, unit simulation only.
module rxeq_ram_1p256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [47:0] memory [256];

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= write_data;
    end
    if (enable && !write) begin
      read_data <= memory[address];
    end
  end

endmodule
