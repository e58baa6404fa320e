module merge_stage #(
  parameter int SLICES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slice_dec_valid,
  input  logic [47:0]         slice_dec_data,
  input  logic                slice_err_valid,
  input  logic [15:0]         slice_err_data,
  input  logic                outer_dec_valid,
  input  logic [47:0]         outer_dec_data,
  input  logic                outer_err_valid,
  input  logic [15:0]         outer_err_data,
  input  logic                bist_done_in,
  input  logic [6*SLICES-1:0] bist_fail_in,
  output logic                dec_valid,
  output logic [47:0]         dec_data,
  output logic                err_valid,
  output logic [15:0]         err_data,
  output logic                bist_done,
  output logic [6*SLICES-1:0] bist_fail
);

  logic load;

  // the own slice owns the stage in its slot, the outer stage otherwise
  assign load = slice_dec_valid | outer_dec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      dec_valid <= load;
      err_valid <= slice_dec_valid ? slice_err_valid : outer_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dec_data <= slice_dec_valid ? slice_dec_data : outer_dec_data;
      err_data <= slice_dec_valid ? slice_err_data : outer_err_data;
    end
  end

  // march results travel as levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_done_in;
      bist_fail <= bist_fail_in;
    end
  end

endmodule
