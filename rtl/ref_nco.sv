// Reference NCO

module ref_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               restart,
  input  logic        [19:0] nco_word,
  output logic signed [11:0] cos_value,
  output logic signed [12:0] cos_plus_sin,
  output logic signed [12:0] sin_minus_cos
);

  // Quarter-wave table, round(2047 * sin(2 * pi * (a + 0.5) / 256))
  function automatic logic [10:0] quarter_wave(input logic [5:0] index);
    case (index)
      6'd0: quarter_wave = 11'd25;
      6'd1: quarter_wave = 11'd75;
      6'd2: quarter_wave = 11'd126;
      6'd3: quarter_wave = 11'd176;
      6'd4: quarter_wave = 11'd226;
      6'd5: quarter_wave = 11'd275;
      6'd6: quarter_wave = 11'd325;
      6'd7: quarter_wave = 11'd375;
      6'd8: quarter_wave = 11'd424;
      6'd9: quarter_wave = 11'd473;
      6'd10: quarter_wave = 11'd522;
      6'd11: quarter_wave = 11'd570;
      6'd12: quarter_wave = 11'd618;
      6'd13: quarter_wave = 11'd666;
      6'd14: quarter_wave = 11'd713;
      6'd15: quarter_wave = 11'd760;
      6'd16: quarter_wave = 11'd807;
      6'd17: quarter_wave = 11'd852;
      6'd18: quarter_wave = 11'd898;
      6'd19: quarter_wave = 11'd943;
      6'd20: quarter_wave = 11'd987;
      6'd21: quarter_wave = 11'd1031;
      6'd22: quarter_wave = 11'd1074;
      6'd23: quarter_wave = 11'd1116;
      6'd24: quarter_wave = 11'd1158;
      6'd25: quarter_wave = 11'd1199;
      6'd26: quarter_wave = 11'd1239;
      6'd27: quarter_wave = 11'd1279;
      6'd28: quarter_wave = 11'd1318;
      6'd29: quarter_wave = 11'd1356;
      6'd30: quarter_wave = 11'd1393;
      6'd31: quarter_wave = 11'd1430;
      6'd32: quarter_wave = 11'd1465;
      6'd33: quarter_wave = 11'd1500;
      6'd34: quarter_wave = 11'd1533;
      6'd35: quarter_wave = 11'd1566;
      6'd36: quarter_wave = 11'd1598;
      6'd37: quarter_wave = 11'd1629;
      6'd38: quarter_wave = 11'd1659;
      6'd39: quarter_wave = 11'd1688;
      6'd40: quarter_wave = 11'd1716;
      6'd41: quarter_wave = 11'd1743;
      6'd42: quarter_wave = 11'd1769;
      6'd43: quarter_wave = 11'd1793;
      6'd44: quarter_wave = 11'd1817;
      6'd45: quarter_wave = 11'd1840;
      6'd46: quarter_wave = 11'd1861;
      6'd47: quarter_wave = 11'd1881;
      6'd48: quarter_wave = 11'd1901;
      6'd49: quarter_wave = 11'd1919;
      6'd50: quarter_wave = 11'd1936;
      6'd51: quarter_wave = 11'd1951;
      6'd52: quarter_wave = 11'd1966;
      6'd53: quarter_wave = 11'd1979;
      6'd54: quarter_wave = 11'd1992;
      6'd55: quarter_wave = 11'd2003;
      6'd56: quarter_wave = 11'd2012;
      6'd57: quarter_wave = 11'd2021;
      6'd58: quarter_wave = 11'd2028;
      6'd59: quarter_wave = 11'd2035;
      6'd60: quarter_wave = 11'd2039;
      6'd61: quarter_wave = 11'd2043;
      6'd62: quarter_wave = 11'd2046;
      6'd63: quarter_wave = 11'd2047;
    endcase
  endfunction

  logic        [19:0] phase;
  logic        [1:0]  quadrant;
  logic        [5:0]  address;
  logic        [5:0]  mirrored_address;
  logic signed [11:0] sin_magnitude;
  logic signed [11:0] cos_magnitude;
  logic               sin_negative;
  logic               cos_negative;
  logic signed [11:0] sin_next;
  logic signed [11:0] cos_next;

  // Hold the phase of the sample after the one at the table output
  always_ff @(posedge clk)
    if (rst || restart)
      phase <= nco_word;
    else
      phase <= phase + nco_word;

  // Split the table index
  assign quadrant = phase[19:18];
  assign address = phase[17:12];
  assign mirrored_address = ~address;

  // Look up both parts and their signs
  assign sin_magnitude = {1'b0, quarter_wave(quadrant[0] ? mirrored_address : address)};
  assign cos_magnitude = {1'b0, quarter_wave(quadrant[0] ? address : mirrored_address)};
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  // Apply the quadrant signs
  assign sin_next = sin_negative ? -sin_magnitude : sin_magnitude;
  assign cos_next = cos_negative ? -cos_magnitude : cos_magnitude;

  // Register the mixer factors, those of phase zero (sin 25, cos 2047) on a restart
  always_ff @(posedge clk)
    if (rst || restart) begin
      cos_value <= 12'sd2047;
      cos_plus_sin <= 13'sd2072;
      sin_minus_cos <= -13'sd2022;
    end else begin
      cos_value <= cos_next;
      cos_plus_sin <= cos_next + sin_next;
      sin_minus_cos <= sin_next - cos_next;
    end

endmodule
