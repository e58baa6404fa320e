module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  output logic rst_n
);

  logic [1:0] stage;

  // the kit has no scan flop with an asynchronous clear, so the shift path
  // is a mux ahead of the first stage
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      stage <= 2'b00;
    else if (scan_en)
      stage <= {stage[0], scan_in};
    else
      stage <= {stage[0], 1'b1};
  end

  assign scan_out = stage[1];

  // scan shift must not clear the domain through the synchronizer
  assign rst_n = test_mode ? rst_async_n : stage[1];

endmodule
