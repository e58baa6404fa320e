module acs (
  input  logic                   clk,
  input  logic                   init,
  input  logic [15:0][3:0][12:0] metric,
  input  logic [15:0][3:0][1:0]  index,
  output logic [3:0][3:0]        decision,
  output logic [3:0][14:0]       path_metric,
  output logic [3:0][1:0]        newest_prev
);

  logic [3:0][1:0]  newest;
  logic [3:0][1:0]  point_index;
  logic [3:0][14:0] start_metric;
  logic [3:0][3:0]  point_select;

  // path start
  // Before index 0 every path metric is 0 and every newest point has
  // index 0. The registers are masked instead of loaded, so the loop does
  // not need the previous block's last result.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      point_index[s] = init ? 2'd0 : newest[s];
      start_metric[s] = init ? 15'd0 : path_metric[s];
      point_select[s] = 4'b0001 << point_index[s];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    logic [3:0][12:0] branch;
    logic [3:0][1:0]  branch_index;
    logic [3:0][14:0] candidate;
    logic [5:0][14:0] difference;
    logic [5:0]       less;
    logic [3:0]       win;
    logic [14:0]      best_metric;
    logic [1:0]       best_index;

    // metric select by each predecessor's newest point
    // A point of subset s with index n has the code {n[1], s[1], n[0], s[0]}.
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        branch[s] = '0;
        branch_index[s] = '0;
        for (int n = 0; n < 4; n++) begin
          if (point_select[s][n]) begin
            branch[s] = branch[s] | metric[{n[1], s[1], n[0], s[0]}][j];
            branch_index[s] = branch_index[s] | index[{n[1], s[1], n[0], s[0]}][j];
          end
        end
      end
    end

    // add
    for (genvar s = 0; s < 4; s++) begin : g_add
      assign candidate[s] = start_metric[s] + 15'(branch[s]);
    end

    // all six modular comparisons, then the lowest least index
    assign difference[0] = candidate[1] - candidate[0];
    assign difference[1] = candidate[2] - candidate[0];
    assign difference[2] = candidate[3] - candidate[0];
    assign difference[3] = candidate[2] - candidate[1];
    assign difference[4] = candidate[3] - candidate[1];
    assign difference[5] = candidate[3] - candidate[2];

    for (genvar pair = 0; pair < 6; pair++) begin : g_less
      assign less[pair] = difference[pair][14];
    end

    assign win[0] = ~less[0] & ~less[1] & ~less[2];
    assign win[1] = less[0] & ~less[3] & ~less[4];
    assign win[2] = less[1] & less[3] & ~less[5];
    assign win[3] = less[2] & less[4] & less[5];

    // select
    always_comb begin
      best_metric = '0;
      best_index = '0;
      for (int s = 0; s < 4; s++) begin
        if (win[s]) begin
          best_metric = best_metric | candidate[s];
          best_index = best_index | branch_index[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      path_metric[j] <= best_metric;
      newest[j] <= best_index;
      decision[j] <= {win[3] | win[2], win[3] | win[1], best_index};
    end
  end

  always_ff @(posedge clk) begin
    newest_prev <= point_index;
  end

endmodule
