module error_sums (
  input  logic             clk,
  input  logic             word_clk,
  input  logic             rst_n,
  input  logic [3:0][14:0] path_metric,
  input  logic [3:0][3:0]  decision,
  input  logic [3:0][1:0]  newest_prev,
  input  logic             step_valid,
  input  logic [6:0]       step,
  input  logic [15:0][8:0] tail_i,
  input  logic [15:0][8:0] tail_q,
  input  logic [8:0]       z_i,
  input  logic [8:0]       z_q,
  input  logic [11:0]      sample_prev,
  output logic [1:0]       best_state,
  output logic             word_load,
  output logic [5:0][15:0] words
);

  logic [3:0][17:0]        z_delay;
  logic [6:0][11:0]        sample_delay;
  logic [5:0][14:0]        difference;
  logic [5:0]              less;
  logic [3:0]              win;
  logic [1:0]              best;
  logic [3:0]              best_decision;
  logic [1:0]              from_state;
  logic [1:0]              point_index;
  logic [1:0]              prev_index;
  logic                    window;
  logic                    window_first;
  logic                    window_last;
  logic [3:0]              prev_point;
  logic [1:0]              level_i_index;
  logic [1:0]              level_q_index;
  logic signed [6:0]       distance_i;
  logic signed [6:0]       distance_q;
  logic signed [6:0]       error_i;
  logic signed [6:0]       error_q;
  logic [3:0]              symbol_point;
  logic                    accumulate;
  logic                    accumulate_first;
  logic                    accumulate_last;
  logic signed [5:0]       now_i;
  logic signed [5:0]       now_q;
  logic signed [5:0]       prev_i;
  logic signed [5:0]       prev_q;
  logic signed [6:0]       symbol_i;
  logic signed [6:0]       symbol_q;
  logic [5:0][19:0]        sum;
  logic [5:0][19:0]        base;

  function automatic logic signed [6:0] level(input logic [1:0] code);
    case (code)
      2'd0: level = -7'sd36;
      2'd1: level = -7'sd12;
      2'd2: level = 7'sd12;
      default: level = 7'sd36;
    endcase
  endfunction

  function automatic logic signed [6:0] distance(input logic [8:0] z, input logic [8:0] tail, input logic [1:0] code);
    logic signed [10:0] offset;
    offset = 11'($signed(z)) - 11'($signed(tail)) - 11'(level(code));
    if (offset > 11'sd63)
      distance = 7'sd63;
    else if (offset < -11'sd63)
      distance = -7'sd63;
    else
      distance = offset[6:0];
  endfunction

  // filtered symbols and samples, delayed to the error
  always_ff @(posedge clk) begin
    z_delay <= {z_delay[2:0], z_q, z_i};
    sample_delay <= {sample_delay[5:0], sample_prev};
  end

  // state with the least new path metric
  assign difference[0] = path_metric[1] - path_metric[0];
  assign difference[1] = path_metric[2] - path_metric[0];
  assign difference[2] = path_metric[3] - path_metric[0];
  assign difference[3] = path_metric[2] - path_metric[1];
  assign difference[4] = path_metric[3] - path_metric[1];
  assign difference[5] = path_metric[3] - path_metric[2];

  for (genvar pair = 0; pair < 6; pair++) begin : g_less
    assign less[pair] = difference[pair][14];
  end

  assign win[0] = ~less[0] & ~less[1] & ~less[2];
  assign win[1] = less[0] & ~less[3] & ~less[4];
  assign win[2] = less[1] & less[3] & ~less[5];
  assign win[3] = less[2] & less[4] & less[5];
  assign best = {win[3] | win[2], win[3] | win[1]};
  assign best_decision = decision[best];

  always_ff @(posedge clk) begin
    best_state <= best;
    from_state <= best_decision[3:2];
    point_index <= best_decision[1:0];
    prev_index <= newest_prev[best_decision[3:2]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
      accumulate <= 1'b0;
      word_load <= 1'b0;
    end else begin
      window <= step_valid & (step >= 7'd16) & (step <= 7'd111);
      accumulate <= window;
      word_load <= accumulate & accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    window_first <= (step == 7'd16);
    window_last <= (step == 7'd111);
    accumulate_first <= window_first;
    accumulate_last <= window_last;
  end

  // error of the tentative decision
  // x(k) lies in subset best_state, and x(k-1) is the newest point of its
  // predecessor before this step.
  assign prev_point = {prev_index[1], from_state[1], prev_index[0], from_state[0]};
  assign level_i_index = {point_index[1], best_state[1]};
  assign level_q_index = {point_index[0], best_state[0]};
  assign distance_i = distance(z_delay[3][8:0], tail_i[prev_point], level_i_index);
  assign distance_q = distance(z_delay[3][17:9], tail_q[prev_point], level_q_index);

  always_ff @(posedge clk) begin
    error_i <= distance_i;
    error_q <= distance_q;
    symbol_point <= prev_point;
  end

  // correlations
  assign now_i = sample_delay[5][5:0];
  assign now_q = sample_delay[5][11:6];
  assign prev_i = sample_delay[6][5:0];
  assign prev_q = sample_delay[6][11:6];
  assign symbol_i = level(symbol_point[3:2]);
  assign symbol_q = level(symbol_point[1:0]);

  for (genvar w = 0; w < 6; w++) begin : g_base
    assign base[w] = accumulate_first ? 20'd0 : sum[w];
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum[0] <= base[0] + 20'(error_i * now_i) + 20'(error_q * now_q);
      sum[1] <= base[1] + 20'(error_q * now_i) - 20'(error_i * now_q);
      sum[2] <= base[2] + 20'(error_i * prev_i) + 20'(error_q * prev_q);
      sum[3] <= base[3] + 20'(error_q * prev_i) - 20'(error_i * prev_q);
      sum[4] <= base[4] + 20'(error_i * symbol_i) + 20'(error_q * symbol_q);
      sum[5] <= base[5] + 20'(error_q * symbol_i) - 20'(error_i * symbol_q);
    end
  end

  // words held for the top until the next block's sums are done
  always_ff @(posedge word_clk) begin
    if (!rst_n)
      words <= '0;
    else
      for (int w = 0; w < 6; w++)
        words[w] <= sum[w][19:4];
  end

endmodule
