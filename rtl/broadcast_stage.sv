module broadcast_stage #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              valid_in,
  input  logic              marker_in,
  input  logic [143:0]      data_in,
  input  logic [95:0]       coef_in,
  input  logic [SLICES-1:0] capture_in,
  input  logic [SLICES-1:0] first_in,
  input  logic [SLICES-1:0] block_in,
  input  logic [SLICES-1:0] cancel_in,
  input  logic [SLICES-1:0] close_in,
  input  logic [SLICES-1:0] slot_in,
  input  logic [SLICES-1:0] need_in,
  input  logic              bist_start_in,
  output logic              rst_out_n,
  output logic              valid_out,
  output logic              marker_out,
  output logic [143:0]      data_out,
  output logic [95:0]       coef_out,
  output logic [SLICES-1:0] capture_out,
  output logic [SLICES-1:0] first_out,
  output logic [SLICES-1:0] block_out,
  output logic [SLICES-1:0] cancel_out,
  output logic [SLICES-1:0] close_out,
  output logic [SLICES-1:0] slot_out,
  output logic [SLICES-1:0] need_out,
  output logic              bist_start_out
);

  // slice reset pipeline
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // strobes, valid and marker are exact at every slice
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      valid_out <= 1'b0;
      marker_out <= 1'b0;
      capture_out <= '0;
      first_out <= '0;
      block_out <= '0;
      cancel_out <= '0;
      close_out <= '0;
      slot_out <= '0;
      bist_start_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      marker_out <= marker_in;
      capture_out <= capture_in;
      first_out <= first_in;
      block_out <= block_in;
      cancel_out <= cancel_in;
      close_out <= close_in;
      slot_out <= slot_in;
      bist_start_out <= bist_start_in;
    end
  end

  // the slice of this stage reads no need bit, so only those beyond move on
  assign need_out[0] = 1'b0;

  for (genvar i = 1; i < SLICES; i++) begin : g_need
    always_ff @(posedge clk) begin
      if (!rst_in_n)
        need_out[i] <= 1'b0;
      else
        need_out[i] <= need_in[i];
    end
  end

  // symbols move only while a slice at or beyond this stage captures them
  always_ff @(posedge clk) begin
    if (|need_in)
      data_out <= data_in;
  end

  // taps move only with a block start at or beyond this stage
  always_ff @(posedge clk) begin
    if (|block_in)
      coef_out <= coef_in;
  end

endmodule
