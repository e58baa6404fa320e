(* techmap_celltype = "clock_gate" *)
module clock_gate_icg (
  input  clk,
  input  enable,
  input  test_mode,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
