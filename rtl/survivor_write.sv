module survivor_write (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            first,
  input  logic [3:0][3:0] decision,
  output logic            step_valid,
  output logic [6:0]      step,
  output logic            block_half,
  output logic            last_word,
  output logic            wen,
  output logic [5:0]      waddr,
  output logic [63:0]     wdata
);

  logic [2:0][15:0] steps;

  // step count
  // first is high while the ACS works on index 0, and the decision register
  // holds step 0 one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= 7'd0;
      block_half <= 1'b1;
    end else begin
      step_valid <= first | (step_valid & (step != 7'd127));
      step <= first ? 7'd0 : step + 7'd1;
      if (first)
        block_half <= ~block_half;
    end
  end

  // word assembly, oldest step in the low bits
  always_ff @(posedge clk) begin
    steps <= {decision, steps[2:1]};
  end

  assign wen = step_valid & (step[1:0] == 2'd3);
  assign waddr = {block_half, step[6:2]};
  assign wdata = {decision, steps};
  assign last_word = step_valid & (step == 7'd127);

endmodule
