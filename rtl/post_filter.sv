module post_filter (
  input  logic        clk,
  input  logic        coef_clk,
  input  logic [31:0] coef,
  input  logic [11:0] sample_data,
  input  logic [11:0] sample_lead,
  input  logic        lead_load,
  input  logic        window_load,
  output logic [11:0] sample_prev,
  output logic [8:0]  z_i,
  output logic [8:0]  z_q
);

  logic [2:0][11:0]   delay;
  logic [11:0]        lead;
  logic [31:0]        tap;
  logic signed [7:0]  c0_re;
  logic signed [7:0]  c0_im;
  logic signed [7:0]  c1_re;
  logic signed [7:0]  c1_im;
  logic signed [5:0]  now_i;
  logic signed [5:0]  now_q;
  logic signed [5:0]  prev_i;
  logic signed [5:0]  prev_q;
  logic signed [13:0] now_ii;
  logic signed [13:0] now_iq;
  logic signed [13:0] now_qi;
  logic signed [13:0] now_qq;
  logic signed [13:0] prev_ii;
  logic signed [13:0] prev_iq;
  logic signed [13:0] prev_qi;
  logic signed [13:0] prev_qq;
  logic signed [14:0] now_re;
  logic signed [14:0] now_im;
  logic signed [14:0] prev_re;
  logic signed [14:0] prev_im;
  logic signed [15:0] full_re;
  logic signed [15:0] full_im;
  logic signed [10:0] round_re;
  logic signed [10:0] round_im;

  // sample delay
  // r(-1) of the window replaces the previous block's last sample as the
  // first sample enters the filter
  always_ff @(posedge clk) begin
    delay <= {delay[1:0], sample_data};
    sample_prev <= window_load ? lead : delay[2];
  end

  always_ff @(posedge clk) begin
    if (lead_load)
      lead <= sample_lead;
  end

  // coefficients of the block in the filter
  always_ff @(posedge coef_clk) begin
    tap <= coef;
  end

  assign c0_re = tap[7:0];
  assign c0_im = tap[15:8];
  assign c1_re = tap[23:16];
  assign c1_im = tap[31:24];

  assign now_i = delay[2][5:0];
  assign now_q = delay[2][11:6];
  assign prev_i = sample_prev[5:0];
  assign prev_q = sample_prev[11:6];

  // products, then the sums of each tap
  always_ff @(posedge clk) begin
    now_ii <= 14'(c0_re * now_i);
    now_iq <= 14'(c0_im * now_q);
    now_qi <= 14'(c0_im * now_i);
    now_qq <= 14'(c0_re * now_q);
    prev_ii <= 14'(c1_re * prev_i);
    prev_iq <= 14'(c1_im * prev_q);
    prev_qi <= 14'(c1_im * prev_i);
    prev_qq <= 14'(c1_re * prev_q);
  end

  always_ff @(posedge clk) begin
    now_re <= 15'(now_ii) - 15'(now_iq);
    now_im <= 15'(now_qq) + 15'(now_qi);
    prev_re <= 15'(prev_ii) - 15'(prev_iq);
    prev_im <= 15'(prev_qq) + 15'(prev_qi);
  end

  // sum, rounding and saturation
  assign full_re = 16'(now_re) + 16'(prev_re) + 16'sd16;
  assign full_im = 16'(now_im) + 16'(prev_im) + 16'sd16;
  assign round_re = full_re[15:5];
  assign round_im = full_im[15:5];

  always_ff @(posedge clk) begin
    z_i <= (round_re > 11'sd255) ? 9'h0ff : (round_re < -11'sd256) ? 9'h100 : round_re[8:0];
    z_q <= (round_im > 11'sd255) ? 9'h0ff : (round_im < -11'sd256) ? 9'h100 : round_im[8:0];
  end

endmodule
