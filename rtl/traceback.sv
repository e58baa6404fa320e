module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        block_half,
  input  logic [1:0]  best_state,
  input  logic [63:0] rdata,
  output logic        ren,
  output logic [5:0]  raddr,
  output logic        active,
  output logic        store,
  output logic [15:0] codes
);

  logic       half;
  logic [4:0] word;
  logic       tracing;
  logic [2:0] trace_group;
  logic [1:0] state;
  logic [1:0] chain [5];

  // word reads, from word 31 down to word 4
  // steps 0 to 15 are leading overlap with no delivered decision, and words
  // 3 to 0 are not read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= 1'b0;
      tracing <= 1'b0;
      half <= 1'b0;
      word <= 5'd0;
    end else begin
      ren <= start | (ren & (word != 5'd4));
      tracing <= ren;
      if (start) begin
        half <= block_half;
        word <= 5'd31;
      end else begin
        word <= word - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    trace_group <= word[4:2];
  end

  assign raddr = {half, word};

  // four steps a cycle
  assign chain[4] = state;

  for (genvar m = 3; m >= 0; m--) begin : g_step
    logic [3:0] step_decision;

    assign step_decision = rdata[16 * m + 4 * chain[m + 1] +: 4];
    assign chain[m] = step_decision[3:2];
    assign codes[4 * m +: 4] = {step_decision[1], chain[m + 1][1], step_decision[0], chain[m + 1][0]};
  end

  // the best final state is taken at the first read, before the error unit
  // moves on to the next block
  always_ff @(posedge clk) begin
    state <= tracing ? chain[0] : best_state;
  end

  assign active = ren | tracing;
  assign store = tracing & (trace_group != 3'b111);

endmodule
