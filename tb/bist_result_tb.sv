`timescale 1ns/1ps

// BIST control and register port alone, with one of the two result levels
// held back by a core cycle on its way to the port. That is as far as the
// crossing's maximum delay lets one level trail the other, which a
// zero-delay run of the whole cluster never shows.
module bist_result_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int MARCH_CYCLES = 380;
  localparam int TRIALS = 16;
  localparam real TRIAL_STEP_NS = 0.5;
  localparam logic [47:0] FAIL_PATTERN = 48'h0000_0400_0000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic reg_req = 1'b0;

  // which level trails: 0 none, 1 done, 2 fail
  int lag = 0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // slices: done falls soon after the start pulse and rises with the flags
  // once the march is over
  logic slices_done = 1'b1;
  logic [47:0] slice_fail = '0;
  logic [47:0] next_fail = '0;
  logic slice_start;
  int march_count = -1;

  always @(posedge clk_core) begin
    if (slice_start) begin
      march_count <= 0;
    end else if (march_count >= 0 && march_count < MARCH_CYCLES) begin
      march_count <= march_count + 1;
    end
    if (march_count == 2) begin
      slices_done <= 1'b0;
      slice_fail <= '0;
    end else if (march_count == MARCH_CYCLES - 1) begin
      slices_done <= 1'b1;
      slice_fail <= next_fail;
    end
  end

  logic bist_pulse;
  logic busy;
  logic active;
  logic done_level;
  logic fail_level;
  logic [47:0] fail_flags;

  bist_control u_bist_control (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ready         (1'b1),
    .start_pulse   (bist_pulse),
    .write_request (1'b0),
    .traffic       (1'b0),
    .in_flight     (1'b0),
    .west_done     (slices_done),
    .east_done     (slices_done),
    .slice_fail    (slice_fail),
    .busy          (busy),
    .active        (active),
    .slice_start   (slice_start),
    .done          (done_level),
    .fail          (fail_level),
    .fail_flags    (fail_flags)
  );

  // the trailing level
  logic done_late;
  logic fail_late;

  always @(posedge clk_core) begin
    done_late <= done_level;
    fail_late <= fail_level;
  end

  wire port_done_in = (lag == 1) ? done_late : done_level;
  wire port_fail_in = (lag == 2) ? fail_late : fail_level;

  logic bist_done;
  logic bist_fail;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [15:0] request_wdata;

  register_port u_register_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .served          (1'b0),
    .served_rdata    (32'd0),
    .bist_pulse      (bist_pulse),
    .core_bist_done  (port_done_in),
    .core_bist_fail  (port_fail_in)
  );

  // what the pins may show: the fail of the run that ended last, and
  // nothing from a port reset until the next run has ended
  int errors = 0;
  int checked_edges = 0;
  bit result_fail = 1'b0;
  bit hidden = 1'b0;
  string scenario = "start";

  int scenario_index = 0;
  int errors_by_case [4][3];
  string scenario_names [4] = '{"start", "core reset after a failing run", "request after a failing run",
                                "request just after a port reset"};

  task automatic error(string text);
    errors++;
    if (errors_by_case[scenario_index][lag] == 0) begin
      $display("bist-result: %s, lag %0d: %s at %0.3f ns", scenario, lag, text, $realtime);
    end
    errors_by_case[scenario_index][lag]++;
  endtask

  always @(negedge clk_reg) begin
    checked_edges++;
    if ((^{bist_done, bist_fail} === 1'bx) && reg_rst_n) begin
      error($sformatf("unknown on bist_done or bist_fail (%b %b)", bist_done, bist_fail));
    end else if (bist_done && hidden) begin
      error("bist_done high after a port reset, before a new run has ended");
    end else if (bist_done && bist_fail !== result_fail) begin
      error($sformatf("bist_done high with bist_fail %b, the run's result is %b", bist_fail, result_fail));
    end else if (!bist_done && bist_fail) begin
      error("bist_fail high without bist_done");
    end
  end

  // one run, started by a bist_start edge in the given clk_reg cycle
  task automatic start_run(bit failing);
    next_fail = failing ? FAIL_PATTERN : '0;
    @(negedge clk_reg);
    bist_start = 1'b1;
    repeat (3) @(negedge clk_reg);
    bist_start = 1'b0;
  endtask

  task automatic finish_run(bit failing, string what);
    int count;
    count = 0;
    while (!(u_bist_control.done === 1'b1)) begin
      @(posedge clk_core);
      count++;
      if (count > 2 * MARCH_CYCLES) begin
        error({what, ": the run did not end"});
        return;
      end
    end
    result_fail = failing;
    count = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk_reg);
      count++;
      if (count > 8) begin
        error({what, ": bist_done did not rise"});
        return;
      end
    end
  endtask

  task automatic settle();
    repeat (6) @(negedge clk_reg);
  endtask

  task automatic core_reset(real offset_ns);
    #(offset_ns);
    core_rst_n = 1'b0;
    repeat (32) @(posedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // core reset: the port must never show a failed run as a pass while the
  // two levels fall
  task automatic trial_core_reset(real offset_ns);
    scenario_index = 1;
    scenario = scenario_names[1];
    start_run(1'b1);
    finish_run(1'b1, scenario);
    settle();
    fork
      core_reset(offset_ns);
      begin
        @(negedge core_rst_n);
        repeat (4) @(negedge clk_reg);
        if (bist_done !== 1'b0) begin
          error("bist_done still high four clk_reg cycles after the core reset");
        end
      end
    join
    settle();
  endtask

  // a new request: the levels fall as the next run starts
  task automatic trial_request(real offset_ns);
    scenario_index = 2;
    scenario = scenario_names[2];
    start_run(1'b1);
    finish_run(1'b1, scenario);
    settle();
    #(offset_ns);
    start_run(1'b0);
    finish_run(1'b0, scenario);
    settle();
  endtask

  // port reset: the result it finds stays off the pins, and a request in
  // the first cycle that takes one sees bist_done rise only at its own end
  task automatic trial_port_reset(real offset_ns);
    realtime requested;
    scenario_index = 3;
    scenario = scenario_names[3];
    start_run(1'b0);
    finish_run(1'b0, scenario);
    settle();
    #(offset_ns);
    reg_rst_n = 1'b0;
    @(posedge clk_reg);
    hidden = 1'b1;
    repeat (4) @(posedge clk_reg);
    #0.2;
    reg_rst_n = 1'b1;
    @(posedge clk_reg);
    repeat (2) @(posedge clk_reg);
    @(negedge clk_reg);
    bist_start = 1'b1;
    requested = $realtime;
    repeat (3) @(negedge clk_reg);
    bist_start = 1'b0;
    next_fail = '0;
    while (bist_done !== 1'b1 && $realtime < requested + 2 * MARCH_CYCLES * CORE_PERIOD_NS) begin
      @(negedge clk_reg);
      if (u_bist_control.done === 1'b1) begin
        result_fail = 1'b0;
        hidden = 1'b0;
      end
    end
    if (bist_done !== 1'b1) begin
      error("bist_done did not rise after the request");
    end else if ($realtime < requested + MARCH_CYCLES * CORE_PERIOD_NS) begin
      error($sformatf("bist_done rose %0.1f ns after the request, before its march could end",
                      $realtime - requested));
    end
    settle();
  endtask

  initial begin
    #(40 * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    #(3 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    settle();
    for (int which = 0; which < 3; which++) begin
      lag = which;
      for (int trial = 0; trial < TRIALS; trial++) begin
        trial_core_reset(trial * TRIAL_STEP_NS);
        trial_request(trial * TRIAL_STEP_NS);
        trial_port_reset(trial * TRIAL_STEP_NS);
      end
    end
    for (int index = 0; index < 4; index++) begin
      for (int which = 0; which < 3; which++) begin
        if (errors_by_case[index][which] != 0) begin
          $display("bist-result: %s, lag %0d: %0d errors", scenario_names[index], which, errors_by_case[index][which]);
        end
      end
    end
    $display("bist-result: %0d trials, %0d clk_reg edges checked, %0d errors", 3 * 3 * TRIALS, checked_edges, errors);
    if (errors == 0) begin
      $display("bist-result: PASS");
    end else begin
      $display("bist-result: FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("bist-result: FAIL (watchdog)");
    $finish;
  end

endmodule
