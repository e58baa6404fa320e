module axis_distance (
  input  logic [8:0] z,
  input  logic [8:0] tail,
  output logic [5:0] low_magnitude,
  output logic       low_high,
  output logic [5:0] high_magnitude,
  output logic       high_high
);

  logic signed [9:0] offset;
  logic signed [9:0] negative;
  logic signed [9:0] below_12;
  logic signed [9:0] above_12;
  logic signed [9:0] below_36;
  logic signed [9:0] above_36;
  logic signed [9:0] to_12;
  logic signed [9:0] to_minus_12;
  logic signed [9:0] to_36;
  logic signed [9:0] to_minus_36;
  logic        [9:0] low_distance;
  logic        [9:0] high_distance;

  // offset from the tail, and its negative
  // both signs are taken up front to keep a negation out of the path to the
  // magnitude
  assign offset = 10'($signed(z)) - 10'($signed(tail));
  assign negative = 10'($signed(tail)) - 10'($signed(z));

  assign below_12 = offset - 10'sd12;
  assign above_12 = offset + 10'sd12;
  assign below_36 = offset - 10'sd36;
  assign above_36 = offset + 10'sd36;
  assign to_12 = negative + 10'sd12;
  assign to_minus_12 = negative - 10'sd12;
  assign to_36 = negative + 10'sd36;
  assign to_minus_36 = negative - 10'sd36;

  // subset bit 0: levels -36 and +12, threshold -12
  assign low_high = ~above_12[9];

  assign low_distance = !below_12[9] ? below_12 : !above_12[9] ? to_12 : !above_36[9] ? above_36 : to_minus_36;

  // subset bit 1: levels -12 and +36, threshold +12
  assign high_high = ~below_12[9];

  assign high_distance = !below_36[9] ? below_36 : !below_12[9] ? to_36 : !above_12[9] ? above_12 : to_minus_12;

  // saturation at 63
  assign low_magnitude = low_distance[5:0] | {6{|low_distance[9:6]}};
  assign high_magnitude = high_distance[5:0] | {6{|high_distance[9:6]}};

endmodule
