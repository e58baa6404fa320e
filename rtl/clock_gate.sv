module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_mode;
  end

  assign gclk = clk & enable_latched;

endmodule
