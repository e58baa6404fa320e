module channel_tail (
  input  logic signed [7:0] h1_re,
  input  logic signed [7:0] h1_im,
  output logic [15:0][8:0]  tail_i,
  output logic [15:0][8:0]  tail_q
);

  logic signed [11:0] re_three;
  logic signed [11:0] re_nine;
  logic signed [11:0] im_three;
  logic signed [11:0] im_nine;

  // three and nine times each tap part
  assign re_three = 12'(h1_re) + (12'(h1_re) <<< 1);
  assign re_nine = 12'(h1_re) + (12'(h1_re) <<< 3);
  assign im_three = 12'(h1_im) + (12'(h1_im) <<< 1);
  assign im_nine = 12'(h1_im) + (12'(h1_im) <<< 3);

  // points with a positive I level, and their negatives
  // the tail of -p is the negated tail of p, plus one where the rounded sum
  // lies exactly on a half step (the rounding is not symmetric)
  for (genvar p = 8; p < 16; p++) begin : g_point
    localparam int I_LEVEL = 2 * (p >> 2) - 3;
    localparam int Q_LEVEL = 2 * (p & 3) - 3;

    logic signed [12:0] re_term;
    logic signed [12:0] im_term;
    logic signed [12:0] re_cross;
    logic signed [12:0] im_cross;
    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;
    logic               half_i;
    logic               half_q;

    assign re_term = (I_LEVEL == 1) ? 13'(re_three) : 13'(re_nine);
    assign im_term = (I_LEVEL == 1) ? 13'(im_three) : 13'(im_nine);
    assign re_cross = (Q_LEVEL == 1 || Q_LEVEL == -1) ? 13'(re_three) : 13'(re_nine);
    assign im_cross = (Q_LEVEL == 1 || Q_LEVEL == -1) ? 13'(im_three) : 13'(im_nine);

    if (Q_LEVEL > 0) begin : g_upper
      assign sum_i = re_term - im_cross + 13'sd8;
      assign sum_q = re_cross + im_term + 13'sd8;
    end else begin : g_lower
      assign sum_i = re_term + im_cross + 13'sd8;
      assign sum_q = im_term - re_cross + 13'sd8;
    end

    assign half_i = (sum_i[3:0] == 4'd0);
    assign half_q = (sum_q[3:0] == 4'd0);

    assign tail_i[p] = sum_i[12:4];
    assign tail_q[p] = sum_q[12:4];
    assign tail_i[15 - p] = {8'd0, half_i} - sum_i[12:4];
    assign tail_q[15 - p] = {8'd0, half_q} - sum_q[12:4];
  end

endmodule
