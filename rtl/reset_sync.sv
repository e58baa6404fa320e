module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // scan shift must not clear the domain through the synchronizer
  assign rst_n = test_mode ? rst_async_n : stage[1];

endmodule
