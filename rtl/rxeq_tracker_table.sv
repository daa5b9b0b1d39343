// Cosine and sine table of the tracker, Q1.16.
module rxeq_tracker_table (
  input  logic [5:0]         major,       // angle 2*pi*major/64
  input  logic [3:0]         minor,       // angle 2*pi*minor/1024
  input  logic               minor_sine,
  output logic signed [17:0] major_cosine,
  output logic signed [17:0] minor_value
);

  logic [4:0]  quarter_index;
  logic [16:0] magnitude;
  logic        negate;

  // COARSE QUARTER WAVE
  assign quarter_index = major[4] ? (5'd16 - {1'b0, major[3:0]}) : {1'b0, major[3:0]};
  assign negate = major[5] ^ major[4];

  always_comb begin
    case (quarter_index)
      5'd0:    magnitude = 17'd65536;
      5'd1:    magnitude = 17'd65220;
      5'd2:    magnitude = 17'd64277;
      5'd3:    magnitude = 17'd62714;
      5'd4:    magnitude = 17'd60547;
      5'd5:    magnitude = 17'd57798;
      5'd6:    magnitude = 17'd54491;
      5'd7:    magnitude = 17'd50660;
      5'd8:    magnitude = 17'd46341;
      5'd9:    magnitude = 17'd41576;
      5'd10:   magnitude = 17'd36410;
      5'd11:   magnitude = 17'd30893;
      5'd12:   magnitude = 17'd25080;
      5'd13:   magnitude = 17'd19024;
      5'd14:   magnitude = 17'd12785;
      5'd15:   magnitude = 17'd6424;
      default: magnitude = 17'd0;
    endcase
  end

  assign major_cosine = negate ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // FINE STEP
  always_comb begin
    if (minor_sine) begin
      case (minor)
        4'd0:    minor_value = 18'sd0;
        4'd1:    minor_value = 18'sd402;
        4'd2:    minor_value = 18'sd804;
        4'd3:    minor_value = 18'sd1206;
        4'd4:    minor_value = 18'sd1608;
        4'd5:    minor_value = 18'sd2010;
        4'd6:    minor_value = 18'sd2412;
        4'd7:    minor_value = 18'sd2814;
        4'd8:    minor_value = 18'sd3216;
        4'd9:    minor_value = 18'sd3617;
        4'd10:   minor_value = 18'sd4019;
        4'd11:   minor_value = 18'sd4420;
        4'd12:   minor_value = 18'sd4821;
        4'd13:   minor_value = 18'sd5222;
        4'd14:   minor_value = 18'sd5623;
        default: minor_value = 18'sd6023;
      endcase
    end else begin
      case (minor)
        4'd0:    minor_value = 18'sd65536;
        4'd1:    minor_value = 18'sd65535;
        4'd2:    minor_value = 18'sd65531;
        4'd3:    minor_value = 18'sd65525;
        4'd4:    minor_value = 18'sd65516;
        4'd5:    minor_value = 18'sd65505;
        4'd6:    minor_value = 18'sd65492;
        4'd7:    minor_value = 18'sd65476;
        4'd8:    minor_value = 18'sd65457;
        4'd9:    minor_value = 18'sd65436;
        4'd10:   minor_value = 18'sd65413;
        4'd11:   minor_value = 18'sd65387;
        4'd12:   minor_value = 18'sd65358;
        4'd13:   minor_value = 18'sd65328;
        4'd14:   minor_value = 18'sd65294;
        default: minor_value = 18'sd65259;
      endcase
    end
  end

endmodule
