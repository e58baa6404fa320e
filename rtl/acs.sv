module acs (
  input  logic                   clk,
  input  logic                   init,
  input  logic [15:0][3:0][12:0] metric,
  input  logic [15:0][3:0][1:0]  index,
  output logic [3:0][3:0]        decision,
  output logic [3:0][14:0]       path_metric,
  output logic [3:0][1:0]        newest_prev
);

  logic [3:0][14:0] start_metric;
  logic [3:0][3:0]  newest;

  // init, in the cycle before index 0, loads the start state into the loop
  // registers in place of the result to keep it out of the head of the loop
  // path_metric keeps the result, because the best state of a block's last
  // step is read from it one cycle later
  for (genvar j = 0; j < 4; j++) begin : g_state
    logic [3:0][12:0] branch;
    logic [3:0][1:0]  branch_index;
    logic [3:0][3:0]  branch_newest;
    logic [3:0][14:0] candidate;
    logic [5:0][14:0] difference;
    logic [5:0]       less;
    logic [3:0]       win;
    logic [3:0]       keep;
    logic [14:0]      best_metric;
    logic [1:0]       best_index;
    logic [14:0]      next_metric;
    logic [3:0]       next_newest;

    // metric select by each predecessor's newest point
    // a point of subset s with index n has the code {n[1], s[1], n[0], s[0]}
    for (genvar s = 0; s < 4; s++) begin : g_branch
      logic [3:0][12:0] option;
      logic [3:0][1:0]  option_index;

      for (genvar n = 0; n < 4; n++) begin : g_option
        localparam int CODE = 8 * (n >> 1) + 4 * (s >> 1) + 2 * (n & 1) + (s & 1);

        assign option[n] = metric[CODE][j] & {13{newest[s][n]}};
        assign option_index[n] = index[CODE][j] & {2{newest[s][n]}};
      end

      assign branch[s] = option[0] | option[1] | option[2] | option[3];
      assign branch_index[s] = option_index[0] | option_index[1] | option_index[2] | option_index[3];
      assign branch_newest[s] = 4'b0001 << branch_index[s];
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
    assign keep = win & {4{~init}};

    // select
    assign best_metric = ({15{win[0]}} & candidate[0]) | ({15{win[1]}} & candidate[1]) |
                         ({15{win[2]}} & candidate[2]) | ({15{win[3]}} & candidate[3]);
    assign best_index = ({2{win[0]}} & branch_index[0]) | ({2{win[1]}} & branch_index[1]) |
                        ({2{win[2]}} & branch_index[2]) | ({2{win[3]}} & branch_index[3]);
    assign next_metric = ({15{keep[0]}} & candidate[0]) | ({15{keep[1]}} & candidate[1]) |
                         ({15{keep[2]}} & candidate[2]) | ({15{keep[3]}} & candidate[3]);
    assign next_newest = ({4{keep[0]}} & branch_newest[0]) | ({4{keep[1]}} & branch_newest[1]) |
                         ({4{keep[2]}} & branch_newest[2]) | ({4{keep[3]}} & branch_newest[3]) |
                         {3'd0, init};

    always_ff @(posedge clk) begin
      start_metric[j] <= next_metric;
      newest[j] <= next_newest;
      path_metric[j] <= best_metric;
      decision[j] <= {win[3] | win[2], win[3] | win[1], best_index};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_prev
    always_ff @(posedge clk) begin
      newest_prev[s] <= {newest[s][3] | newest[s][2], newest[s][3] | newest[s][1]};
    end
  end

endmodule
