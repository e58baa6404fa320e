module clock_control (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic word_in_stage,
  input  logic in_flight,
  input  logic not_ready,
  input  logic bist_active,
  output logic clk_strip
);

  logic request;
  logic enable_centre;
  logic enable_root;

  assign request = word_in_stage | in_flight | not_ready | bist_active;

  // registered at the centre and again at the root within the three wake-up cycles, and open during reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enable_centre <= 1'b1;
      enable_root <= 1'b1;
    end else begin
      enable_centre <= request;
      enable_root <= enable_centre;
    end
  end

  clock_gate u_strip_gate (
    .clk       (clk_core),
    .enable    (enable_root),
    .test_mode (test_mode),
    .gclk      (clk_strip)
  );

endmodule
