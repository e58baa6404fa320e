// the kit's cell models call these table primitives; verilator reads no
// tables, so each is given here as a module with the same port order

module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;

  always @(posedge clk)
    q <= d;
endmodule

module altos_dff_err (q, clk, d);
  output q;
  input clk, d;

  assign q = 1'b0;
endmodule

module altos_dff_sr_0 (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;

  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule

module altos_dff_sr_err (q, clk, d, s, r);
  output q;
  input clk, d, s, r;

  assign q = 1'b0;
endmodule

module altos_latch (q, v, clk, d);
  output reg q;
  input v, clk, d;

  always_latch
    if (clk)
      q = d;
endmodule
