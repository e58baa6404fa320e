module axis_distance (
  input  logic [8:0] z,
  input  logic [8:0] tail,
  output logic [5:0] low_magnitude,
  output logic       low_high,
  output logic [5:0] high_magnitude,
  output logic       high_high
);

  logic signed [9:0] offset;
  logic signed [9:0] low_distance;
  logic signed [9:0] high_distance;
  logic        [9:0] low_absolute;
  logic        [9:0] high_absolute;

  assign offset = 10'($signed(z)) - 10'($signed(tail));

  // subset bit 0: levels -36 and +12, threshold -12
  assign low_high = (offset >= -10'sd12);
  assign low_distance = low_high ? offset - 10'sd12 : offset + 10'sd36;

  // subset bit 1: levels -12 and +36, threshold +12
  assign high_high = (offset >= 10'sd12);
  assign high_distance = high_high ? offset - 10'sd36 : offset + 10'sd12;

  // saturated magnitude, which is all the square needs
  assign low_absolute = low_distance[9] ? 10'(-low_distance) : low_distance;
  assign high_absolute = high_distance[9] ? 10'(-high_distance) : high_distance;
  assign low_magnitude = (low_absolute > 10'd63) ? 6'd63 : low_absolute[5:0];
  assign high_magnitude = (high_absolute > 10'd63) ? 6'd63 : high_absolute[5:0];

endmodule
