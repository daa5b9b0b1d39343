// Kogge-Stone carry lookahead for adders of 18 bits and more.
(* techmap_celltype = "$lcu" *)
module _70_lcu_wide (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  // Narrower adders fall back to Yosys's own Brent-Kung lookahead, which takes about half the cells. The tracker's
  // long adders set the 160 MHz grade's slack, and its 18-bit and 19-bit adders lost 0.23 ns as Brent-Kung.
  wire _TECHMAP_FAIL_ = WIDTH < 18;
  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  integer level;
  integer position;
  (* force_downto *)
  reg [WIDTH-1:0] propagate;
  (* force_downto *)
  reg [WIDTH-1:0] carry;

  always @* begin
    propagate = P;
    carry = G;
    carry[0] = carry[0] | (propagate[0] & CI);
    for (level = 0; level < $clog2(WIDTH); level = level + 1) begin
      for (position = WIDTH - 1; position >= 2 ** level; position = position - 1) begin
        carry[position] = carry[position] | (propagate[position] & carry[position - 2 ** level]);
        propagate[position] = propagate[position] & propagate[position - 2 ** level];
      end
    end
  end

  assign CO = carry;
endmodule
