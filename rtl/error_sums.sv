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

  logic [3:0][17:0]  z_delay;
  logic [8:0][11:0]  sample_delay;
  logic [5:0][14:0]  difference;
  logic [5:0]        less;
  logic [3:0]        win;
  logic [1:0]        best;
  logic [3:0]        best_decision;
  logic [1:0]        from_state;
  logic [1:0]        point_index;
  logic [1:0]        prev_index;
  logic [3:0]        prev_point;
  logic [4:0]        window;
  logic [4:0]        window_first;
  logic [4:0]        window_last;
  logic signed [9:0] offset_i;
  logic signed [9:0] offset_q;
  logic [1:0]        level_i_index;
  logic [1:0]        level_q_index;
  logic [3:0]        offset_point;
  logic signed [6:0] error_i;
  logic signed [6:0] error_q;
  logic [3:0]        error_point;
  logic signed [5:0] now_i;
  logic signed [5:0] now_q;
  logic signed [5:0] prev_i;
  logic signed [5:0] prev_q;
  logic signed [8:0] triple_i;
  logic signed [8:0] triple_q;
  logic signed [8:0] symbol_ii;
  logic signed [8:0] symbol_qq;
  logic signed [8:0] symbol_iq;
  logic signed [8:0] symbol_qi;
  logic [7:0][11:0]  product;
  logic [1:0][9:0]   symbol_part;
  logic [3:0][13:0]  sample_term;
  logic [1:0][9:0]   symbol_term;
  logic [3:0][19:0]  sample_sum;
  logic [1:0][16:0]  symbol_sum;

  function automatic logic signed [9:0] level(input logic [1:0] code);
    case (code)
      2'd0: level = -10'sd36;
      2'd1: level = -10'sd12;
      2'd2: level = 10'sd12;
      default: level = 10'sd36;
    endcase
  endfunction

  function automatic logic signed [6:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd63)
      saturate = 7'sd63;
    else if (value < -10'sd63)
      saturate = -7'sd63;
    else
      saturate = value[6:0];
  endfunction

  // x * {-3, -1, 1, 3} for a level index of x(k-1), from x and 3x
  function automatic logic signed [8:0] scale(input logic signed [6:0] value, input logic signed [8:0] triple,
                                              input logic [1:0] code);
    case (code)
      2'd0: scale = -triple;
      2'd1: scale = -9'(value);
      2'd2: scale = 9'(value);
      default: scale = triple;
    endcase
  endfunction

  // filtered symbols and samples, delayed to the error
  always_ff @(posedge clk) begin
    z_delay <= {z_delay[2:0], z_q, z_i};
    sample_delay <= {sample_delay[7:0], sample_prev};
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

  // window of the sums, steps 16 to 111
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 5'd0;
      word_load <= 1'b0;
    end else begin
      window <= {window[3:0], step_valid & (step >= 7'd16) & (step <= 7'd111)};
      word_load <= window[4] & window_last[4];
    end
  end

  always_ff @(posedge clk) begin
    window_first <= {window_first[3:0], step == 7'd16};
    window_last <= {window_last[3:0], step == 7'd111};
  end

  // error of the tentative decision
  // x(k) lies in subset best_state, and x(k-1) is the newest point of its
  // predecessor before this step
  assign prev_point = {prev_index[1], from_state[1], prev_index[0], from_state[0]};

  always_ff @(posedge clk) begin
    offset_i <= 10'($signed(z_delay[3][8:0])) - 10'($signed(tail_i[prev_point]));
    offset_q <= 10'($signed(z_delay[3][17:9])) - 10'($signed(tail_q[prev_point]));
    level_i_index <= {point_index[1], best_state[1]};
    level_q_index <= {point_index[0], best_state[0]};
    offset_point <= prev_point;
  end

  always_ff @(posedge clk) begin
    error_i <= saturate(offset_i - level(level_i_index));
    error_q <= saturate(offset_q - level(level_q_index));
    error_point <= offset_point;
  end

  // terms
  // x(k-1) is 12 times a level of -3, -1, 1 or 3 on each axis, and its sums
  // are kept in those levels and scaled by 12 when the words are taken
  assign now_i = sample_delay[7][5:0];
  assign now_q = sample_delay[7][11:6];
  assign prev_i = sample_delay[8][5:0];
  assign prev_q = sample_delay[8][11:6];
  assign triple_i = 9'(error_i) + (9'(error_i) <<< 1);
  assign triple_q = 9'(error_q) + (9'(error_q) <<< 1);
  assign symbol_ii = scale(error_i, triple_i, error_point[3:2]);
  assign symbol_qq = scale(error_q, triple_q, error_point[1:0]);
  assign symbol_qi = scale(error_q, triple_q, error_point[3:2]);
  assign symbol_iq = scale(error_i, triple_i, error_point[1:0]);

  always_ff @(posedge clk) begin
    product[0] <= 12'(error_i * now_i);
    product[1] <= 12'(error_q * now_q);
    product[2] <= 12'(error_q * now_i);
    product[3] <= 12'(error_i * now_q);
    product[4] <= 12'(error_i * prev_i);
    product[5] <= 12'(error_q * prev_q);
    product[6] <= 12'(error_q * prev_i);
    product[7] <= 12'(error_i * prev_q);
    symbol_part[0] <= 10'(symbol_ii) + 10'(symbol_qq);
    symbol_part[1] <= 10'(symbol_qi) - 10'(symbol_iq);
  end

  always_ff @(posedge clk) begin
    sample_term[0] <= 14'($signed(product[0])) + 14'($signed(product[1]));
    sample_term[1] <= 14'($signed(product[2])) - 14'($signed(product[3]));
    sample_term[2] <= 14'($signed(product[4])) + 14'($signed(product[5]));
    sample_term[3] <= 14'($signed(product[6])) - 14'($signed(product[7]));
    symbol_term <= symbol_part;
  end

  // sums
  for (genvar w = 0; w < 4; w++) begin : g_sample_sum
    always_ff @(posedge clk) begin
      if (window[4])
        sample_sum[w] <= (window_first[4] ? 20'd0 : sample_sum[w]) + 20'($signed(sample_term[w]));
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_symbol_sum
    always_ff @(posedge clk) begin
      if (window[4])
        symbol_sum[w] <= (window_first[4] ? 17'd0 : symbol_sum[w]) + 17'($signed(symbol_term[w]));
    end
  end

  // words held for the top until the next block's sums are done
  for (genvar w = 0; w < 4; w++) begin : g_sample_word
    always_ff @(posedge word_clk) begin
      if (!rst_n)
        words[w] <= '0;
      else
        words[w] <= sample_sum[w][19:4];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_symbol_word
    logic signed [19:0] scaled;

    assign scaled = 20'($signed(symbol_sum[w])) * 20'sd12;

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        words[4 + w] <= '0;
      else
        words[4 + w] <= scaled[19:4];
    end
  end

endmodule
