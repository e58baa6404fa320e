module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_dec_valid,
  input  logic [47:0] west_dec_data,
  input  logic        west_err_valid,
  input  logic [15:0] west_err_data,
  input  logic        east_dec_valid,
  input  logic [47:0] east_dec_data,
  input  logic        east_err_valid,
  input  logic [15:0] east_err_data,
  output logic        dec_valid,
  output logic [47:0] dec_data,
  output logic        err_valid,
  output logic [15:0] err_data,
  output logic        block_delivered
);

  logic [47:0] dec_next;
  logic        err_next;
  logic [3:0]  word_index;

  // the arms are never valid together, and the pins read zero between blocks
  always_comb begin
    if (west_dec_valid)
      dec_next = west_dec_data;
    else if (east_dec_valid)
      dec_next = east_dec_data;
    else
      dec_next = 48'd0;
  end

  assign err_next = west_dec_valid ? west_err_valid : east_err_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 48'd0;
      err_valid <= 1'b0;
    end else begin
      dec_valid <= west_dec_valid | east_dec_valid;
      dec_data <= dec_next;
      err_valid <= err_next;
    end
  end

  always_ff @(posedge clk) begin
    if (err_next)
      err_data <= west_dec_valid ? west_err_data : east_err_data;
  end

  // a block is delivered with its word 15 on the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_index <= 4'd0;
    else if (dec_valid)
      word_index <= word_index + 4'd1;
  end

  assign block_delivered = dec_valid & (word_index == 4'd15);

endmodule
