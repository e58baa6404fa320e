module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store,
  input  logic [15:0] codes,
  input  logic        slot_start,
  output logic        out_valid,
  output logic [23:0] out_dec
);

  logic [383:0] decisions;
  logic [3:0]   word;

  // steps enter at the low end and move up as the traceback runs from the end
  // of the block, and the slot takes six a cycle from the low end
  always_ff @(posedge clk) begin
    if (store)
      decisions <= {decisions[367:0], codes};
    else if (out_valid)
      decisions <= {24'd0, decisions[383:24]};
  end

  // slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      word <= 4'd0;
    end else begin
      out_valid <= slot_start | (out_valid & (word != 4'd15));
      word <= slot_start ? 4'd0 : word + 4'd1;
    end
  end

  assign out_dec = out_valid ? decisions[23:0] : 24'd0;

endmodule
