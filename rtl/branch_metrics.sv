module branch_metrics (
  input  logic                   clk,
  input  logic                   tail_clk,
  input  logic [7:0]             h1_re,
  input  logic [7:0]             h1_im,
  input  logic [8:0]             z_i,
  input  logic [8:0]             z_q,
  output logic [15:0][8:0]       tail_i,
  output logic [15:0][8:0]       tail_q,
  output logic [15:0][3:0][12:0] metric,
  output logic [15:0][3:0][1:0]  index
);

  logic [15:0][8:0]      next_tail_i;
  logic [15:0][8:0]      next_tail_q;
  logic [15:0][1:0][5:0] magnitude_i;
  logic [15:0][1:0][5:0] magnitude_q;
  logic [15:0][1:0]      high_i;
  logic [15:0][1:0]      high_q;
  logic [15:0][1:0][5:0] distance_i;
  logic [15:0][1:0][5:0] distance_q;
  logic [15:0][1:0]      level_i;
  logic [15:0][1:0]      level_q;

  // tails of the block, loaded once before its first metric
  channel_tail u_tail (
    .h1_re  (h1_re),
    .h1_im  (h1_im),
    .tail_i (next_tail_i),
    .tail_q (next_tail_q)
  );

  always_ff @(posedge tail_clk) begin
    tail_i <= next_tail_i;
    tail_q <= next_tail_q;
  end

  // distances to the nearest subset points
  for (genvar p = 0; p < 16; p++) begin : g_point
    axis_distance u_axis_i (
      .z              (z_i),
      .tail           (tail_i[p]),
      .low_magnitude  (magnitude_i[p][0]),
      .low_high       (high_i[p][0]),
      .high_magnitude (magnitude_i[p][1]),
      .high_high      (high_i[p][1])
    );

    axis_distance u_axis_q (
      .z              (z_q),
      .tail           (tail_q[p]),
      .low_magnitude  (magnitude_q[p][0]),
      .low_high       (high_q[p][0]),
      .high_magnitude (magnitude_q[p][1]),
      .high_high      (high_q[p][1])
    );
  end

  always_ff @(posedge clk) begin
    distance_i <= magnitude_i;
    distance_q <= magnitude_q;
    level_i <= high_i;
    level_q <= high_q;
  end

  // squares and metrics
  for (genvar p = 0; p < 16; p++) begin : g_metric
    logic [1:0][11:0] square_i;
    logic [1:0][11:0] square_q;

    for (genvar a = 0; a < 2; a++) begin : g_square
      assign square_i[a] = 12'(distance_i[p][a]) * 12'(distance_i[p][a]);
      assign square_q[a] = 12'(distance_q[p][a]) * 12'(distance_q[p][a]);
    end

    for (genvar j = 0; j < 4; j++) begin : g_subset
      always_ff @(posedge clk) begin
        metric[p][j] <= 13'(square_i[j >> 1]) + 13'(square_q[j & 1]);
        index[p][j] <= {level_i[p][j >> 1], level_q[p][j & 1]};
      end
    end
  end

endmodule
