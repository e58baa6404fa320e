// Written by hand for make bist-crossing: a bench whose core period
// differs from the functional SDC's clk_core period.
module bist_result_tb;
  localparam real CORE_PERIOD_NS = 1.000;
endmodule
