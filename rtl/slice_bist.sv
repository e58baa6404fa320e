module slice_bist #(
  parameter int MEMORIES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic [5:0]               bist_fail,
  output logic                     active,
  output logic                     ren,
  output logic [5:0]               raddr,
  output logic                     wen,
  output logic [5:0]               waddr,
  output logic                     pattern,
  input  logic [MEMORIES-1:0][63:0] rdata
);

  // march elements, each 65 steps: reads at steps 0 to 63, the write of
  // an address one step after its read, so no address is read and written
  // in the same cycle
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;
  localparam logic [6:0] LAST_STEP = 7'd64;

  logic                gclk;
  logic                enable;
  logic [2:0]          element;
  logic [6:0]          step;
  logic                descending;
  logic                reading;
  logic                writing;
  logic                expected;
  logic                check;
  logic                check_value;
  logic [MEMORIES-1:0] mismatch;

  assign enable = ~rst_n | bist_start | active;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= WRITE_ZERO;
      step <= 7'd0;
    end else if (bist_start) begin
      active <= 1'b1;
      element <= WRITE_ZERO;
      step <= 7'd0;
    end else if (active) begin
      if (step == LAST_STEP) begin
        step <= 7'd0;
        element <= element + 3'd1;
        if (element == READ_ZERO)
          active <= 1'b0;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  // memory ports
  assign descending = (element == DOWN_ZERO_ONE) | (element == DOWN_ONE_ZERO);
  assign reading = active & ~step[6] & (element != WRITE_ZERO);
  assign writing = active & (step != 7'd0) & (element != READ_ZERO);

  assign ren = reading;
  assign raddr = descending ? ~step[5:0] : step[5:0];
  assign wen = writing;
  assign pattern = (element == UP_ZERO_ONE) | (element == DOWN_ZERO_ONE);
  assign expected = (element == UP_ONE_ZERO) | (element == DOWN_ONE_ZERO);

  always_ff @(posedge gclk) begin
    if (active)
      waddr <= raddr;
  end

  // compare read data one cycle after the read
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check <= reading;
      check_value <= expected;
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++)
      mismatch[m] = |(rdata[m] ^ {64{check_value}});
  end

  // result
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 6'd0;
    end else if (bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 6'd0;
    end else begin
      if (active & (element == READ_ZERO) & (step == LAST_STEP))
        bist_done <= 1'b1;
      if (check)
        bist_fail[MEMORIES-1:0] <= bist_fail[MEMORIES-1:0] | mismatch;
    end
  end

endmodule
