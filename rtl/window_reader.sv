module window_reader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            block_start,
  input  logic            window_half,
  input  logic [1:0][4:0] captured_words,
  input  logic [1:0]      first_window,
  output logic            ren_a,
  output logic            ren_b,
  output logic [5:0]      raddr,
  input  logic [35:0]     rdata_a,
  input  logic [35:0]     rdata_b,
  output logic            sample_valid,
  output logic [11:0]     sample_data,
  output logic [11:0]     sample_lead
);

  localparam logic [4:0] LAST_WORD = 5'd21;

  logic        gclk;
  logic        enable;
  logic [2:0]  launch;
  logic        next_half;
  logic        word_zero_captured;
  logic        running;
  logic [2:0]  phase;
  logic [4:0]  word;
  logic        half;
  logic        last_step;
  logic [2:0]  phase_next;
  logic [4:0]  word_next;
  logic        word_captured;
  logic        read_a;
  logic        read_b;
  logic        zero_a;
  logic        zero_b;
  logic        select_zero;
  logic [11:0] lane;

  assign enable = ~rst_n | block_start | (launch != 3'd0) | running | sample_valid;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // block launch
  // At full load a block starts while the previous one still has its last
  // four samples to deliver. The new block therefore reads its word 0 from
  // A at step 3 and from B at step 4, and takes over the step counter only
  // at step 4, after the previous block's last select.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      launch <= 3'd0;
    else
      launch <= {launch[1:0], block_start};
  end

  always_ff @(posedge gclk) begin
    if (block_start)
      next_half <= window_half;
  end

  assign word_zero_captured = (captured_words[next_half] != 5'd0) & ~first_window[next_half];

  // step counter
  // Step 1 + 6 w + p is phase p of word w. The sample of window index
  // 6 w + p - 3 is selected at phase p, from step 4 to step 131.
  assign last_step = (word == LAST_WORD) & (phase == 3'd4);

  always_comb begin
    if (phase == 3'd5) begin
      phase_next = 3'd0;
      word_next = word + 5'd1;
    end else begin
      phase_next = phase + 3'd1;
      word_next = word;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 3'd0;
      word <= 5'd0;
    end else if (launch[2]) begin
      running <= 1'b1;
      phase <= 3'd3;
      word <= 5'd0;
    end else if (running) begin
      running <= ~last_step;
      phase <= phase_next;
      word <= word_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch[2])
      half <= next_half;
  end

  // window buffer reads, skipped for words that were never captured
  assign word_captured = (word_next < captured_words[half]) & ~(first_window[half] & (word_next < 5'd3));
  assign read_a = running & ~last_step & (phase_next == 3'd0);
  assign read_b = running & (phase_next == 3'd3);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ren_a <= 1'b0;
      ren_b <= 1'b0;
    end else begin
      ren_a <= (launch[1] & word_zero_captured) | (read_a & word_captured);
      ren_b <= (launch[2] & word_zero_captured) | (read_b & word_captured);
    end
  end

  always_ff @(posedge gclk) begin
    if ((launch[1] | launch[2]) & word_zero_captured)
      raddr <= {next_half, 5'd0};
    else if ((read_a | read_b) & word_captured)
      raddr <= {half, word_next};
  end

  always_ff @(posedge gclk) begin
    if (launch[1])
      zero_a <= ~word_zero_captured;
    else if (read_a)
      zero_a <= ~word_captured;
    if (launch[2])
      zero_b <= ~word_zero_captured;
    else if (read_b)
      zero_b <= ~word_captured;
  end

  // lane select
  always_comb begin
    case (phase)
      3'd1: lane = rdata_a[11:0];
      3'd2: lane = rdata_a[23:12];
      3'd3: lane = rdata_a[35:24];
      3'd4: lane = rdata_b[11:0];
      3'd5: lane = rdata_b[23:12];
      default: lane = rdata_b[35:24];
    endcase
  end

  assign select_zero = ((phase >= 3'd1) & (phase <= 3'd3)) ? zero_a : zero_b;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= running;
  end

  always_ff @(posedge gclk) begin
    if (running)
      sample_data <= select_zero ? 12'd0 : lane;
  end

  // r(-1) rides beside r(0) and is held until the next block
  always_ff @(posedge gclk) begin
    if (running & (word == 5'd0) & (phase == 3'd3))
      sample_lead <= zero_a ? 12'd0 : rdata_a[23:12];
  end

endmodule
