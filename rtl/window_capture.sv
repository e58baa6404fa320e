module window_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            sym_valid,
  input  logic [71:0]     sym_lanes,
  input  logic            seq_capture,
  input  logic            seq_first,
  input  logic            seq_cancel,
  input  logic            seq_close,
  output logic            window_half,
  output logic [1:0][4:0] captured_words,
  output logic [1:0]      first_window,
  output logic            wen,
  output logic [5:0]      waddr,
  output logic [71:0]     wdata
);

  localparam logic [4:0] LAST_WORD = 5'd21;

  logic       gclk;
  logic       active;
  logic [4:0] word;
  logic       last_half;
  logic       reuse_half;
  logic       start_half;
  logic [4:0] start_word;
  logic [4:0] current_word;
  logic       open;
  logic       write;
  logic       enable;

  // a cancelled window gives its half to the next one
  assign start_half = (seq_cancel | reuse_half) ? last_half : ~last_half;
  assign start_word = seq_first ? 5'd3 : 5'd0;

  assign window_half = seq_capture ? start_half : last_half;
  assign current_word = seq_capture ? start_word : word;

  assign open = seq_capture | (active & ~seq_cancel & ~seq_close);
  assign write = open & sym_valid;

  // clock only on start, cancel, close and words of an open window
  assign enable = ~rst_n | seq_capture | seq_cancel | wen | (active & (sym_valid | seq_close));

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // window state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 5'd0;
      last_half <= 1'b1;
      reuse_half <= 1'b0;
    end else begin
      active <= open & ~(write & (current_word == LAST_WORD));
      if (write)
        word <= current_word + 5'd1;
      else if (seq_capture)
        word <= start_word;
      if (seq_capture) begin
        last_half <= start_half;
        reuse_half <= 1'b0;
      end else if (seq_cancel) begin
        reuse_half <= 1'b1;
      end
    end
  end

  // write stage
  always_ff @(posedge gclk) begin
    if (!rst_n)
      wen <= 1'b0;
    else
      wen <= write;
  end

  always_ff @(posedge gclk) begin
    if (write) begin
      waddr <= {window_half, current_word};
      wdata <= sym_lanes;
    end
  end

  // captured words per half, counted as they reach the buffer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      captured_words <= '0;
      first_window <= 2'b00;
    end else begin
      if (wen)
        captured_words[waddr[5]] <= waddr[4:0] + 5'd1;
      if (seq_capture) begin
        captured_words[start_half] <= start_word;
        first_window[start_half] <= seq_first;
      end
    end
  end

endmodule
