module bist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        start_pulse,
  input  logic        write_request,
  input  logic        traffic,
  input  logic        in_flight,
  input  logic        west_done,
  input  logic        east_done,
  input  logic [47:0] slice_fail,
  output logic        busy,
  output logic        active,
  output logic        slice_start,
  output logic        done,
  output logic        fail,
  output logic [47:0] fail_flags
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISH
  } state_t;

  // the slices' done flags need this long to fall after the start pulse
  localparam logic [4:0] START_CYCLE = 5'd4;
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  state_t     state;
  logic       start_sync;
  logic       start_sync_q;
  logic       request;
  logic [4:0] run_count;
  logic       slices_done;
  logic [47:0] arm_fail;
  logic [1:0]  arm_failed;
  logic        finish_q;
  logic        done_q;

  synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_pulse),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_sync_q <= 1'b0;
    else
      start_sync_q <= start_sync;
  end

  // a pin edge and a register write together make one run
  assign request = ready & ((start_sync & ~start_sync_q) | write_request);

  always_ff @(posedge clk) begin
    if (!rst_n)
      slices_done <= 1'b0;
    else
      slices_done <= west_done & east_done;
  end

  // each arm's flags are registered in step with the done flags, before
  // the two arms meet, and only while the march runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_fail <= 48'd0;
      arm_failed <= 2'd0;
    end else if (state == RUN) begin
      arm_fail <= slice_fail;
      arm_failed[0] <= |slice_fail[23:0];
      arm_failed[1] <= |slice_fail[47:24];
    end
  end

  // markers are ignored from the request; the march waits until no block is in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!traffic & !in_flight)
            state <= RUN;
        end
        RUN: begin
          if ((run_count == SETTLE_CYCLES) & slices_done)
            state <= FINISH;
        end
        default: begin
          if (finish_q)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      run_count <= 5'd0;
    else if (state != RUN)
      run_count <= 5'd0;
    else if (run_count != SETTLE_CYCLES)
      run_count <= run_count + 5'd1;
  end

  // the start pulse leaves once the strip gate has opened
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_start <= 1'b0;
    else
      slice_start <= (state == RUN) & (run_count == START_CYCLE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_q <= 1'b0;
    else
      finish_q <= state == FINISH;
  end

  // not reset, so that it still holds done's last value during a reset
  always_ff @(posedge clk) begin
    done_q <= done;
  end

  // The register port takes done and fail through separate synchronizers,
  // whose delays may differ by up to a core cycle. Each of the two changes
  // only while the other has been steady for two cycles: fail takes the
  // result as the march ends and done rises two cycles later, and fail is
  // cleared, for a new run or by a reset, only after done has been low for
  // two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      if (!done & !done_q)
        fail <= 1'b0;
    end else begin
      if (request & (state == IDLE))
        done <= 1'b0;
      else if (finish_q)
        done <= 1'b1;
      if ((state == RUN) & (run_count == SETTLE_CYCLES) & slices_done)
        fail <= |arm_failed;
      else if (((state == DRAIN) | (state == RUN)) & !done & !done_q)
        fail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail_flags <= 48'd0;
    else if ((state == RUN) & (run_count == SETTLE_CYCLES) & slices_done)
      fail_flags <= arm_fail;
  end

  assign busy = state != IDLE;
  assign active = state == RUN;

endmodule
