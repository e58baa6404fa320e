`timescale 1ns/1ps

module mlse_cluster_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int CONFIG_DEPTH = 18;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MARKER_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h018;
  localparam logic [11:0] ADDR_BLOCKS = 12'h01C;
  localparam logic [11:0] TAP_ADDR [6] = '{12'h100, 12'h104, 12'h108, 12'h110, 12'h114, 12'h118};
  localparam logic [31:0] TAP_RESET [6] = '{32'h40, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0};

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5345;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0060;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_00F1;
  localparam logic [31:0] TAP_MASK = 32'h0000_FFFF;

  localparam real REG_PERIOD_NS = 8.0;
  localparam real REG_PHASE_NS = 2.345;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_READY_CYCLES = 16;
  localparam int REG_READY_CYCLES = 3;
  localparam int LATENCY = 210;
  localparam int LMS_UPDATE = 222;
  localparam int BIST_CYCLES = 1000;
  localparam int MARCH_CYCLES = 408;

  // the workload's steady traffic, whole 128-cycle periods, on which power is judged
  localparam int POWER_FROM_CYCLE = 384;
  localparam int POWER_TO_CYCLE = 896;

  // the case used by the runs that replay traffic around resets and BIST
  localparam string REPLAY_CASE = "idle_after";

  typedef enum int {CHECK_OFF, CHECK_QUIET, CHECK_LOOSE, CHECK_CASE, CHECK_BLOCKS} check_mode_t;
  typedef enum int {DRIVE_IDLE, DRIVE_CASE, DRIVE_RANDOM, DRIVE_LIST} drive_mode_t;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic sym_valid = 1'b0;
  logic sym_marker = 1'b0;
  logic [143:0] sym_data = '0;
  logic dec_valid;
  logic [47:0] dec_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mlse_cluster dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .sym_valid  (sym_valid),
    .sym_marker (sym_marker),
    .sym_data   (sym_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string test_name = "";
  bit failed = 1'b0;
  real period_ns = 1.111;
  real core_low_ns = 0.556;
  real core_high_ns = 0.555;
  bit clocks_running = 1'b0;
  real watchdog_ns = 100000.0;

  // case files
  logic [147:0] stim_mem [STIM_DEPTH];
  logic [79:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] config_mem [CONFIG_DEPTH];
  int stim_count = 0;
  int expect_count = 0;
  int drain_cycles = 0;
  int last_valid_line = -1;
  string case_name = "";

  // core side state
  int cycle = 0;
  realtime tick_time = 0.0;
  event core_tick;
  check_mode_t check_mode = CHECK_OFF;
  drive_mode_t drive_mode = DRIVE_IDLE;
  int case_base = 0;
  int expect_index = 0;
  bit measure_latency = 1'b0;
  int marker_cycles [$];
  int word_cycles [$];
  int case_words = 0;
  int worst_latency = -1;
  realtime last_word_time = -1.0;
  int list_base = 0;
  bit list_valid [$];
  bit list_marker [$];
  int block_starts [$];
  int block_index = 0;
  int block_words = 0;

  // register side state
  bit reg_check_on = 1'b0;
  bit bist_done_allowed = 1'b0;
  bit bist_fail_allowed = 1'b0;
  bit bist_fail_expected = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  realtime last_ack_rise = -1.0;
  realtime last_request_time = -1.0;
  realtime reg_assert_time = -1.0;
  realtime reg_release_time = -1.0;
  realtime core_assert_time = -1.0;
  realtime core_release_time = -1.0;
  event request_raised;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    clocks_running = 1'b1;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    wait (clocks_running);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    end
  end

  // outputs sampled and inputs driven at the falling edge of clk_core
  always @(negedge clk_core) begin
    check_outputs();
    drive_inputs();
    cycle = cycle + 1;
    tick_time = $realtime;
    -> core_tick;
  end

  function automatic string word_text(logic valid, logic [47:0] data);
    return $sformatf("dec_valid %0d dec_data %012h", valid, data);
  endfunction

  function automatic void check_outputs();
    logic expect_valid;
    logic [47:0] expect_data;
    bit any_data;
    int rel;
    string where;
    if (check_mode == CHECK_OFF) begin
      return;
    end
    if ($isunknown({dec_valid, dec_data})) begin
      fail($sformatf("core cycle %0d: unknown on dec_valid or dec_data", cycle));
      return;
    end
    expect_valid = 1'b0;
    expect_data = '0;
    any_data = 1'b0;
    rel = cycle - case_base;
    where = $sformatf("core cycle %0d", cycle);
    case (check_mode)
      CHECK_LOOSE: begin
        if (!dec_valid && dec_data != '0) begin
          fail($sformatf("%s: dec_data %012h while dec_valid low", where, dec_data));
        end
        return;
      end
      CHECK_CASE: begin
        where = $sformatf("%s cycle %0d", case_name, rel);
        if (expect_index < expect_count && rel == int'(expect_mem[expect_index][79:48])) begin
          expect_valid = 1'b1;
          expect_data = expect_mem[expect_index][47:0];
          expect_index++;
        end
      end
      CHECK_BLOCKS: begin
        while (block_index < block_starts.size() && cycle > block_starts[block_index] + 15) begin
          block_index++;
        end
        if (block_index < block_starts.size() && cycle >= block_starts[block_index]) begin
          expect_valid = 1'b1;
          any_data = 1'b1;
        end
      end
      default: ;
    endcase
    if (dec_valid !== expect_valid || (!any_data && dec_data !== expect_data)
        || (!dec_valid && dec_data != '0)) begin
      if (any_data) begin
        fail($sformatf("%s: expected dec_valid %0d, got %s", where, expect_valid, word_text(dec_valid, dec_data)));
      end else begin
        fail($sformatf("%s: expected %s, got %s", where, word_text(expect_valid, expect_data),
                       word_text(dec_valid, dec_data)));
      end
      return;
    end
    if (dec_valid && check_mode == CHECK_BLOCKS) begin
      block_words++;
    end
    if (dec_valid && check_mode == CHECK_CASE) begin
      word_cycles.push_back(rel);
      last_word_time = $realtime;
      if (measure_latency && case_words % 16 == 0) begin
        if (marker_cycles.size() == 0) begin
          fail($sformatf("%s: decision block with no marker before it", where));
        end else begin
          int latency;
          latency = rel - marker_cycles.pop_front();
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
      end
      case_words++;
    end
  endfunction

  function automatic void drive_idle();
    sym_valid = 1'b0;
    sym_marker = 1'b0;
    sym_data = '0;
  endfunction

  function automatic logic [143:0] random_symbols();
    logic [143:0] data;
    for (int lane = 0; lane < 12; lane++) begin
      data[12 * lane +: 12] = 12'($urandom);
    end
    return data;
  endfunction

  function automatic void drive_inputs();
    int rel;
    logic [147:0] line;
    case (drive_mode)
      DRIVE_CASE: begin
        rel = cycle - case_base;
        if (rel >= 0 && rel < stim_count) begin
          line = stim_mem[rel];
          sym_valid = line[145];
          sym_marker = line[144];
          sym_data = line[143:0];
          if (measure_latency && line[145] && line[144]) begin
            marker_cycles.push_back(rel);
          end
        end else begin
          drive_idle();
        end
      end
      DRIVE_RANDOM: begin
        sym_valid = 1'($urandom);
        sym_marker = ($urandom % 8) == 0;
        sym_data = random_symbols();
      end
      DRIVE_LIST: begin
        rel = cycle - list_base;
        if (rel >= 0 && rel < list_valid.size()) begin
          sym_valid = list_valid[rel];
          sym_marker = list_marker[rel];
          sym_data = random_symbols();
        end else begin
          drive_idle();
        end
      end
      default: drive_idle();
    endcase
  endfunction

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(core_tick);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // The request is placed on a falling clk_reg edge early in a core cycle, so
  // that both clk_reg edges stay clear of the rising clk_core edge. Every trial
  // of a sweep then sees the same port latency, and each step of the offset
  // moves the access by exactly one core cycle.
  task automatic plan_request(int lead, output realtime request_time, output int request_cycle);
    real core_period;
    real phase;
    int ahead;
    core_period = core_low_ns + core_high_ns;
    @(negedge clk_reg);
    request_time = $realtime;
    @(core_tick);
    forever begin
      request_time += REG_PERIOD_NS;
      ahead = int'($floor((request_time - tick_time) / core_period));
      phase = request_time - tick_time - ahead * core_period;
      if (ahead >= lead && phase >= 0.1 * core_period && phase < 0.3 * core_period) begin
        break;
      end
    end
    request_cycle = cycle + ahead;
  endtask

  task automatic check_plan(realtime request_time, int base, int planned_base, string what);
    if (base != planned_base || last_request_time < request_time - 0.001
        || last_request_time > request_time + 0.001) begin
      fail($sformatf("%s: request at %0.3f ns with base %0d, planned at %0.3f ns with base %0d", what,
                     last_request_time, base, request_time, planned_base));
    end
  endtask

  // register port monitor, 1 ns after each rising edge of clk_reg
  initial begin
    realtime edge_time;
    forever begin
      @(posedge clk_reg);
      edge_time = $realtime;
      #1.0;
      monitor_port(edge_time);
    end
  end

  function automatic void monitor_port(realtime edge_time);
    bit in_reg_reset;
    if (!reg_check_on) begin
      previous_ack = reg_ack;
      previous_rdata = reg_rdata;
      return;
    end
    if ($isunknown({reg_ack, reg_rdata, bist_done, bist_fail})) begin
      fail("unknown on reg_ack, reg_rdata, bist_done or bist_fail");
      return;
    end
    in_reg_reset = !rst_reg_n;
    if (in_reg_reset && edge_time > reg_assert_time && (bist_done || bist_fail)) begin
      fail("bist_done or bist_fail high during rst_reg_n");
    end
    if (in_reg_reset && edge_time > reg_assert_time + 2.0 * REG_PERIOD_NS && reg_ack) begin
      fail("reg_ack high during rst_reg_n");
    end
    if (!reg_ack && reg_rdata != '0) begin
      fail($sformatf("reg_rdata %08h while reg_ack low", reg_rdata));
    end
    if (bist_fail && !bist_fail_allowed) begin
      fail("bist_fail high");
    end
    if (bist_fail && !bist_done) begin
      fail("bist_fail high without bist_done");
    end
    if (bist_done && !bist_fail && bist_fail_expected) begin
      fail("bist_done high with bist_fail low after a failing run");
    end
    if (bist_done && !bist_done_allowed) begin
      fail("bist_done high with no BIST requested");
    end
    if (!previous_ack && reg_ack) begin
      if (!reg_req) begin
        fail("reg_ack rose with reg_req low");
      end
      if (in_reg_reset) begin
        fail("reg_ack rose during rst_reg_n");
      end
      if (reg_release_time >= 0.0 && edge_time < reg_release_time + REG_READY_CYCLES * REG_PERIOD_NS) begin
        fail("reg_ack rose within 3 clk_reg cycles of the rst_reg_n release");
      end
      last_ack_rise = edge_time;
    end
    if (previous_ack && !reg_ack && reg_req && reg_assert_time < last_ack_rise) begin
      fail("reg_ack fell while reg_req was still high");
    end
    if (previous_ack && reg_ack && reg_rdata != previous_rdata) begin
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack high", previous_rdata, reg_rdata));
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  endfunction

  // register host
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int ack_limit = 12, input int hold = 0);
    int count;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_request_time = $realtime;
    -> request_raised;
    count = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      count++;
      if (count > ack_limit) begin
        fail($sformatf("%s %03h: no reg_ack within %0d clk_reg cycles", write ? "write" : "read", address, ack_limit));
      end
    end
    rdata = reg_rdata;
    repeat (hold) @(negedge clk_reg);
    reg_req = 1'b0;
    count = 0;
    while (reg_ack) begin
      @(negedge clk_reg);
      count++;
      if (count > 12) begin
        fail($sformatf("%s %03h: reg_ack still high 12 clk_reg cycles after reg_req fell",
                       write ? "write" : "read", address));
      end
    end
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
  endtask

  // a host that is reset with the port: reg_req falls in rst_reg_n and an unanswered request is repeated
  task automatic reg_write_repeating(input logic [11:0] address, input logic [31:0] value,
                                     output bit acknowledged_before_reset);
    int count;
    bit done;
    done = 1'b0;
    acknowledged_before_reset = 1'b0;
    while (!done) begin
      @(negedge clk_reg);
      if (rst_reg_n) begin
        reg_addr = address;
        reg_write = 1'b1;
        reg_wdata = value;
        reg_req = 1'b1;
        last_request_time = $realtime;
        -> request_raised;
        count = 0;
        while (rst_reg_n && !reg_ack) begin
          @(negedge clk_reg);
          count++;
          if (count > 12 + REG_READY_CYCLES) begin
            fail($sformatf("write %03h: no reg_ack within %0d clk_reg cycles", address, count));
          end
        end
        if (reg_ack && rst_reg_n) begin
          done = 1'b1;
          repeat (8) begin
            @(negedge clk_reg);
            if (!rst_reg_n) begin
              acknowledged_before_reset = 1'b1;
              break;
            end
          end
        end
        reg_req = 1'b0;
        while (reg_ack && rst_reg_n) begin
          @(negedge clk_reg);
        end
      end
    end
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
  endtask

  task automatic reg_wr(input logic [11:0] address, input logic [31:0] value, input int ack_limit = 12);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused, ack_limit);
  endtask

  task automatic reg_rd(input logic [11:0] address, output logic [31:0] value, input int ack_limit = 12);
    reg_access(1'b0, address, '0, value, ack_limit);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_rd(address, got);
    if (got !== value) begin
      fail($sformatf("read %03h (%s): expected %08h, got %08h", address, what, value, got));
    end
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    #(cycles * period_ns);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic reg_reset_pulse(int cycles);
    rst_reg_n = 1'b0;
    reg_assert_time = $realtime;
    #(cycles * REG_PERIOD_NS);
    rst_reg_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  task automatic wait_until(realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  function automatic real core_ready_time();
    return core_release_time + CORE_READY_CYCLES * period_ns;
  endfunction

  task automatic check_held_ack(string what);
    if (last_ack_rise < core_ready_time()) begin
      fail($sformatf("%s: reg_ack at %0.3f ns, before the core is ready at %0.3f ns", what, last_ack_rise,
                     core_ready_time()));
    end
  endtask

  // power-up reset at twice the minimum lengths
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_assert_time = 0.0;
    reg_assert_time = 0.0;
    fork
      begin
        #((2 * CORE_RESET_CYCLES) * period_ns + 0.3);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        #(2 * REG_RESET_CYCLES * REG_PERIOD_NS + 0.7);
        rst_reg_n = 1'b1;
        reg_release_time = $realtime;
      end
    join
    start_monitors();
  endtask

  task automatic start_monitors();
    @(negedge clk_reg);
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
    reg_check_on = 1'b1;
    @(core_tick);
    if (check_mode == CHECK_OFF) begin
      check_mode = CHECK_QUIET;
    end
    wait (rst_core_n);
    wait_until(core_ready_time());
    wait_cycles(2);
  endtask

  // case files
  task automatic load_case(string name);
    string directory;
    case_name = name;
    directory = {"tests/cases/", name, "/"};
    foreach (config_mem[i]) config_mem[i] = '1;
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    $readmemh({directory, "config.hex"}, config_mem);
    $readmemh({directory, "stim.hex"}, stim_mem);
    $readmemh({directory, "expect.hex"}, expect_mem);
    if (config_mem[CONFIG_DEPTH - 1] === '1 || $isunknown(config_mem[CONFIG_DEPTH - 1])) begin
      fail($sformatf("case %s: config.hex missing or short", name));
      return;
    end
    stim_count = int'(config_mem[0]);
    expect_count = int'(config_mem[1]);
    drain_cycles = int'(config_mem[17]);
    if (stim_count < 1 || stim_count > STIM_DEPTH || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s: %0d stimulus lines and %0d expected words do not fit", name, stim_count, expect_count));
    end
    if (drain_cycles < 300) begin
      fail($sformatf("case %s: drain of %0d cycles is below 300", name, drain_cycles));
    end
    last_valid_line = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][147:146] != 2'b00 || $isunknown(stim_mem[i])) begin
        fail($sformatf("case %s: stim.hex line %0d missing or malformed", name, i));
      end
      if (stim_mem[i][145]) begin
        last_valid_line = i;
      end
    end
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i] === '1 || $isunknown(expect_mem[i])) begin
        fail($sformatf("case %s: expect.hex line %0d missing", name, i));
      end
      if (i > 0 && expect_mem[i][79:48] <= expect_mem[i - 1][79:48]) begin
        fail($sformatf("case %s: expect.hex line %0d out of order", name, i));
      end
    end
    if (expect_count > 0 && int'(expect_mem[expect_count - 1][79:48]) >= stim_count + drain_cycles) begin
      fail($sformatf("case %s: expected words beyond the drain", name));
    end
    if (expect_count < EXPECT_DEPTH && expect_mem[expect_count] !== '1) begin
      fail($sformatf("case %s: expect.hex holds more than %0d words", name, expect_count));
    end
    if (stim_count < STIM_DEPTH && stim_mem[stim_count] !== '1) begin
      fail($sformatf("case %s: stim.hex holds more than %0d lines", name, stim_count));
    end
    $display("case %s: %0d stimulus lines, %0d decision words, drain %0d", name, stim_count, expect_count,
             drain_cycles);
  endtask

  task automatic setup_case();
    reg_wr(ADDR_CONTROL, config_mem[2]);
    for (int i = 0; i < 6; i++) begin
      reg_wr(TAP_ADDR[i], config_mem[3 + i]);
    end
    reg_expect(ADDR_CONTROL, config_mem[2] & CONTROL_MASK, "CONTROL after setup");
    for (int i = 0; i < 6; i++) begin
      reg_expect(TAP_ADDR[i], config_mem[3 + i] & TAP_MASK, "tap after setup");
    end
  endtask

  function automatic int marker_line(bit last);
    int line;
    line = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][145] && stim_mem[i][144] && (last || line < 0)) begin
        line = i;
      end
    end
    if (line < 0) begin
      fail($sformatf("case %s: no marker", case_name));
    end
    return line;
  endfunction

  // longest run of valid lines, for a STATUS read while a window is open
  function automatic int status_probe_line();
    int run_start;
    int best_start;
    int best_length;
    run_start = -1;
    best_start = -1;
    best_length = 0;
    for (int i = 0; i <= stim_count; i++) begin
      if (i < stim_count && stim_mem[i][145]) begin
        if (run_start < 0) begin
          run_start = i;
        end
      end else if (run_start >= 0) begin
        if (i - run_start > best_length) begin
          best_length = i - run_start;
          best_start = run_start;
        end
        run_start = -1;
      end
    end
    if (best_length < 200) begin
      return -1;
    end
    return best_start + 40;
  endfunction

  task automatic play_case(bit status_probe);
    int probe;
    marker_cycles.delete();
    word_cycles.delete();
    case_words = 0;
    worst_latency = -1;
    expect_index = 0;
    case_base = cycle + 2;
    check_mode = CHECK_CASE;
    drive_mode = DRIVE_CASE;
    if (test_name == "workload") begin
      fork
        begin
          wait_cycle(case_base + POWER_FROM_CYCLE);
          $display("FIGURE power_from_ns %0.3f", $realtime);
          wait_cycle(case_base + POWER_TO_CYCLE);
          $display("FIGURE power_to_ns %0.3f", $realtime);
        end
      join_none
    end
    probe = status_probe ? status_probe_line() : -1;
    if (probe >= 0) begin
      logic [31:0] status;
      wait_cycle(case_base + probe);
      reg_rd(ADDR_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail($sformatf("STATUS %08h during traffic: traffic bit low", status));
      end
    end
    wait_cycle(case_base + stim_count + drain_cycles);
    finish_case();
  endtask

  task automatic finish_case();
    if (expect_index != expect_count) begin
      fail($sformatf("%s: expected word %0d (cycle %0d, dec_data %012h) never came", case_name, expect_index,
                     expect_mem[expect_index][79:48], expect_mem[expect_index][47:0]));
    end
    drive_mode = DRIVE_IDLE;
    check_mode = CHECK_QUIET;
  endtask

  task automatic readback_case(logic [31:0] blocks_before, logic [31:0] marker_errors_before);
    logic [31:0] status;
    for (int i = 0; i < 6; i++) begin
      reg_expect(TAP_ADDR[i], config_mem[9 + i], $sformatf("tap %0d after %s", i, case_name));
    end
    reg_expect(ADDR_MARKER_ERRORS, marker_errors_before + config_mem[15], "MARKER_ERRORS after the case");
    reg_expect(ADDR_BLOCKS, blocks_before + config_mem[16], "BLOCKS after the case");
    reg_rd(ADDR_STATUS, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS %08h after the drain: a window is still open", status));
    end
  endtask

  task automatic report_figures();
    int start;
    int periods;
    int words;
    real rate;
    if (marker_cycles.size() != 0) begin
      fail($sformatf("%0d markers gave no decision block", marker_cycles.size()));
    end
    if (word_cycles.size() == 0) begin
      fail("no decisions delivered");
      return;
    end
    start = word_cycles[0] + 128;
    periods = (word_cycles[word_cycles.size() - 1] - start + 1) / 128;
    if (periods < 3) begin
      fail($sformatf("only %0d whole 128-cycle periods of steady output", periods));
    end
    words = 0;
    foreach (word_cycles[i]) begin
      if (word_cycles[i] >= start && word_cycles[i] < start + 128 * periods) begin
        words++;
      end
    end
    rate = 12.0 * words / (128.0 * periods);
    $display("steady state: %0d decision words in %0d periods from cycle %0d", words, periods, start);
    $display("FIGURE symbols_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // directed traffic with random symbols, one entry per cycle
  task automatic play_list(bit valid [$], bit marker [$], int starts [$]);
    int last;
    list_valid = valid;
    list_marker = marker;
    list_base = cycle + 2;
    block_starts.delete();
    foreach (starts[i]) block_starts.push_back(list_base + starts[i] + LATENCY);
    block_index = 0;
    block_words = 0;
    check_mode = starts.size() > 0 ? CHECK_BLOCKS : CHECK_QUIET;
    drive_mode = DRIVE_LIST;
    last = list_base + valid.size() + LATENCY + 60;
    wait_cycle(last);
    if (block_words != 16 * starts.size()) begin
      fail($sformatf("directed traffic: %0d decision words, expected %0d", block_words, 16 * starts.size()));
    end
    drive_mode = DRIVE_IDLE;
    check_mode = CHECK_QUIET;
  endtask

  task automatic full_rate_blocks(int blocks, output bit valid [$], output bit marker [$]);
    valid.delete();
    marker.delete();
    for (int i = 0; i < 16 * blocks; i++) begin
      valid.push_back(1'b1);
      marker.push_back(i % 16 == 0);
    end
  endtask

  task automatic run_case_test(string name, bit figures);
    load_case(name);
    watchdog_ns = (stim_count + drain_cycles + 4000) * period_ns + 20000.0;
    measure_latency = figures;
    power_up();
    setup_case();
    play_case(1'b1);
    readback_case(0, 0);
    if (figures) begin
      report_figures();
    end
  endtask

  // Cases after the first follow a core reset at its minimum length, so that
  // each one starts at slice 0 from the reset taps.
  task automatic run_case_list(string names [$]);
    foreach (names[i]) begin
      load_case(names[i]);
      watchdog_ns = $realtime + (stim_count + drain_cycles + 4000) * period_ns + 20000.0;
      measure_latency = 1'b0;
      if (i == 0) begin
        power_up();
      end else begin
        #0.3;
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_until(core_ready_time());
        wait_cycles(2);
      end
      setup_case();
      play_case(1'b1);
      readback_case(0, 0);
    end
  endtask

  // regport
  task automatic check_reset_values(string when);
    reg_expect(ADDR_ID, ID_VALUE, {"ID ", when});
    reg_expect(ADDR_CONTROL, CONTROL_RESET, {"CONTROL ", when});
    reg_expect(ADDR_STATUS, 32'h0, {"STATUS ", when});
    reg_expect(ADDR_MARKER_ERRORS, 32'h0, {"MARKER_ERRORS ", when});
    reg_expect(ADDR_BIST_CONTROL, 32'h0, {"BIST_CONTROL ", when});
    reg_expect(ADDR_BIST_FAIL_LO, 32'h0, {"BIST_FAIL_LO ", when});
    reg_expect(ADDR_BIST_FAIL_HI, 32'h0, {"BIST_FAIL_HI ", when});
    reg_expect(ADDR_BLOCKS, 32'h0, {"BLOCKS ", when});
    for (int i = 0; i < 6; i++) begin
      reg_expect(TAP_ADDR[i], TAP_RESET[i], $sformatf("tap %0d %s", i, when));
    end
  endtask

  task automatic run_regport();
    logic [11:0] unmapped [$];
    logic [31:0] tap_value [6];
    logic [31:0] value;
    bit valid [$];
    bit marker [$];
    int starts [$];
    watchdog_ns = 200000.0;
    power_up();

    $display("regport: reset values");
    check_reset_values("after reset");

    $display("regport: unmapped addresses");
    unmapped = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00D, 12'h011, 12'h020, 12'h024, 12'h0FC, 12'h101,
                 12'h106, 12'h10C, 12'h11C, 12'h120, 12'h200, 12'h204, 12'h504, 12'h7FC, 12'h800, 12'h804,
                 12'h810, 12'h904, 12'h910, 12'hFFC, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    check_reset_values("after writes to unmapped addresses");

    $display("regport: read-write registers");
    foreach (TAP_ADDR[i]) begin
      tap_value[i] = {16'hA5C3 ^ 16'(i * 16'h1111), 8'(8'h80 + 8'(i) * 8'h13), 8'(8'h7F - 8'(i) * 8'h21)};
      reg_wr(TAP_ADDR[i], tap_value[i]);
    end
    foreach (TAP_ADDR[i]) begin
      reg_expect(TAP_ADDR[i], tap_value[i] & TAP_MASK, $sformatf("tap %0d", i));
    end
    foreach (TAP_ADDR[i]) begin
      reg_wr(TAP_ADDR[i], 32'hFFFF_FFFF);
      reg_expect(TAP_ADDR[i], 32'h0000_FFFF, $sformatf("tap %0d all ones", i));
      reg_wr(TAP_ADDR[i], 32'h0000_0000);
      reg_expect(TAP_ADDR[i], 32'h0000_0000, $sformatf("tap %0d zero", i));
      reg_wr(TAP_ADDR[i], 32'h0000_807F);
      reg_expect(TAP_ADDR[i], 32'h0000_807F, $sformatf("tap %0d extremes", i));
    end
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, CONTROL_MASK, "CONTROL all ones");
    reg_wr(ADDR_CONTROL, 32'h0000_0000);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL zero");
    reg_wr(ADDR_CONTROL, 32'hFFFF_FF5E);
    reg_expect(ADDR_CONTROL, 32'h0000_0050, "CONTROL gain only");
    reg_wr(ADDR_CONTROL, 32'h0000_00A1);
    reg_expect(ADDR_CONTROL, 32'h0000_00A1, "CONTROL gain and enable");
    reg_wr(ADDR_CONTROL, CONTROL_RESET);
    foreach (TAP_ADDR[i]) begin
      reg_wr(TAP_ADDR[i], TAP_RESET[i]);
    end

    $display("regport: read-only registers");
    reg_wr(ADDR_ID, 32'h0);
    reg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_wr(ADDR_BIST_FAIL_LO, 32'hFFFF_FFFF);
    reg_wr(ADDR_BIST_FAIL_HI, 32'hFFFF_FFFF);
    reg_wr(ADDR_BLOCKS, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");

    $display("regport: BIST_CONTROL without the start bit");
    reg_wr(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after BIST_CONTROL without start");
    wait_cycles(BIST_CYCLES + 100);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS well after BIST_CONTROL without start");
    reg_expect(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL");

    // early marker at word 5, none at word 16, late marker at word 20
    $display("regport: MARKER_ERRORS and BLOCKS");
    for (int i = 0; i < 36; i++) begin
      valid.push_back(1'b1);
      marker.push_back(i == 0 || i == 5 || i == 20);
    end
    starts = '{0, 20};
    play_list(valid, marker, starts);
    reg_expect(ADDR_MARKER_ERRORS, 32'h0001_0001, "MARKER_ERRORS after one early and one late marker");
    reg_expect(ADDR_BLOCKS, 32'h2, "BLOCKS after two blocks");
    reg_wr(ADDR_MARKER_ERRORS, 32'h1234_5678);
    reg_expect(ADDR_MARKER_ERRORS, 32'h0, "MARKER_ERRORS after a write");
    reg_expect(ADDR_BLOCKS, 32'h2, "BLOCKS after MARKER_ERRORS write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the traffic");

    marker_errors_race();
    tap_write_race();

    $display("regport: accesses while the core is in reset");
    reg_wr(TAP_ADDR[2], 32'h0000_1357);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        #5.0;
        reg_wr(TAP_ADDR[5], 32'h0000_2468, 40);
        check_held_ack("write during core reset");
      end
    join
    wait_until(core_ready_time());
    reg_rd(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read after core reset: got %08h", value));
    end
    for (int i = 0; i < 6; i++) begin
      reg_expect(TAP_ADDR[i], i == 5 ? 32'h0000_2468 : TAP_RESET[i], $sformatf("tap %0d after core reset", i));
    end
    reg_expect(ADDR_BLOCKS, 32'h0, "BLOCKS after core reset");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after core reset");

    // read held across the end of a core reset
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        #((CORE_RESET_CYCLES - 4) * period_ns);
        reg_rd(ADDR_ID, value, 40);
        check_held_ack("read during core reset");
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read held over a core reset: got %08h", value));
        end
      end
    join
    check_reset_values("after the second core reset");
  endtask

  // A clearing write is swept over the cycle of the second of two early
  // markers, so a write that is lost or performed too early reads 2.
  task automatic marker_errors_race();
    bit valid [$];
    bit marker [$];
    int starts [$];
    int error_line;
    int cleared [$];
    int counted [$];
    logic [31:0] value;
    $display("regport: MARKER_ERRORS write swept over a marker error");
    error_line = 16 * 4 + 5;
    full_rate_blocks(6, valid, marker);
    marker[3] = 1'b1;
    marker[error_line] = 1'b1;
    starts = '{0, 16, 32, 48, 64, 80};
    for (int offset = -30; offset <= 10; offset++) begin
      realtime request_time;
      int request_cycle;
      int base;
      plan_request(error_line + offset + 4, request_time, request_cycle);
      base = request_cycle - 1 - error_line - offset;
      wait_cycle(base - 2);
      fork
        play_list(valid, marker, starts);
        begin
          wait_until(request_time - REG_PERIOD_NS / 2.0);
          reg_wr(ADDR_MARKER_ERRORS, 32'hFFFF_FFFF);
          check_plan(request_time, list_base, base, "MARKER_ERRORS sweep");
        end
      join
      reg_rd(ADDR_MARKER_ERRORS, value);
      if (value === 32'h0) begin
        cleared.push_back(offset);
      end else if (value === 32'h1) begin
        counted.push_back(offset);
      end else begin
        fail($sformatf("MARKER_ERRORS write at offset %0d from an early marker: read %08h, expected 1 or 0", offset,
                       value));
      end
    end
    report_race("MARKER_ERRORS", "write before the error", counted, "write in its cycle or after", cleared);
  endtask

  // Each trial replays one block from the same taps, and a TAP_X_H1 write is
  // swept in steps of one core cycle over the cycle of its LMS update.
  task automatic tap_write_race();
    logic [31:0] written;
    logic [31:0] written_first;
    logic [31:0] value;
    logic [31:0] other;
    int update_line;
    int first [$];
    int winning [$];
    $display("regport: TAP_X_H1 write swept over an LMS update");
    load_case("tap_race");
    update_line = marker_line(1'b0) + LMS_UPDATE;
    written = {config_mem[5][31:8], config_mem[5][7:0] + 8'd5};
    written_first = {config_mem[11][31:8], config_mem[11][7:0] + 8'd5};
    reg_wr(ADDR_CONTROL, config_mem[2]);
    for (int offset = -30; offset <= 10; offset++) begin
      realtime request_time;
      int request_cycle;
      int base;
      for (int i = 0; i < 6; i++) begin
        reg_wr(TAP_ADDR[i], config_mem[3 + i]);
      end
      plan_request(update_line + offset + 4, request_time, request_cycle);
      base = request_cycle - 1 - update_line - offset;
      wait_cycle(base - 2);
      fork
        play_case(1'b0);
        begin
          wait_until(request_time - REG_PERIOD_NS / 2.0);
          reg_wr(TAP_ADDR[2], written);
          check_plan(request_time, case_base, base, "tap sweep");
        end
      join
      reg_rd(TAP_ADDR[2], value);
      reg_rd(TAP_ADDR[1], other);
      if (other !== config_mem[10]) begin
        fail($sformatf("tap write at offset %0d from the update: TAP_X_C1 %08h, expected %08h", offset, other,
                       config_mem[10]));
      end
      if (value === written) begin
        winning.push_back(offset);
      end else if (value === written_first) begin
        first.push_back(offset);
      end else begin
        fail($sformatf("tap write at offset %0d from the update: TAP_X_H1 %08h, expected %08h or %08h", offset,
                       value, written_first, written));
      end
    end
    report_race("TAP_X_H1", "write before the update", first, "write in its cycle or after", winning);
  endtask

  task automatic report_race(string what, string early_name, int early [$], string late_name, int late [$]);
    if (early.size() == 0 || late.size() == 0) begin
      fail($sformatf("%s sweep: %0d trials gave %s and %0d %s, so the sweep does not span the event", what,
                     early.size(), early_name, late.size(), late_name));
      return;
    end
    $display("regport: %s sweep, %s at offsets %0d to %0d (%0d trials), %s at %0d to %0d (%0d trials)", what,
             early_name, early[0], early[early.size() - 1], early.size(), late_name, late[0], late[late.size() - 1],
             late.size());
    if (early[early.size() - 1] > late[0]) begin
      $display("regport: %s sweep, the two outcomes interleave", what);
    end
  endtask

  // resets
  task automatic replay_setup();
    reg_wr(ADDR_MARKER_ERRORS, 32'h0);
    setup_case();
  endtask

  // A marker that meets the given rising clk_core edge after the core
  // reset's release, in the first of two full-rate blocks. The core is ready
  // at the 16th edge, so an earlier marker and its block are ignored.
  task automatic marker_after_release(int edge_count, bit taken);
    bit valid [$];
    bit marker [$];
    int start;
    full_rate_blocks(2, valid, marker);
    @(core_tick);
    #0.3;
    start = cycle;
    core_reset_pulse(CORE_RESET_CYCLES);
    list_valid = valid;
    list_marker = marker;
    // the release falls 0.3 ns after a falling edge, and the word driven
    // there meets the first rising edge after it
    list_base = start + CORE_RESET_CYCLES - 2 + edge_count;
    block_starts.delete();
    if (taken) begin
      block_starts.push_back(list_base + LATENCY);
    end
    block_starts.push_back(list_base + 16 + LATENCY);
    block_index = 0;
    block_words = 0;
    check_mode = CHECK_BLOCKS;
    drive_mode = DRIVE_LIST;
    wait_cycle(list_base + valid.size() + LATENCY + 60);
    drive_mode = DRIVE_IDLE;
    check_mode = CHECK_QUIET;
    if (block_words != 16 * block_starts.size()) begin
      fail($sformatf("marker at edge %0d after rst_core_n: %0d decision words, expected %0d", edge_count,
                     block_words, 16 * block_starts.size()));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] blocks;
    int reset_cycle;
    int acked_before;
    int held_over;
    int in_flight;
    bit valid [$];
    bit marker [$];
    int starts [$];
    load_case(REPLAY_CASE);
    watchdog_ns = 150000.0;

    // random start, then both resets together at their minimum lengths
    $display("resets: random start, both resets together");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    drive_mode = DRIVE_RANDOM;
    wait_cycles(60);
    #0.3;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
      begin
        wait_cycles(8);
        check_mode = CHECK_QUIET;
      end
    join
    wait_cycles(CORE_READY_CYCLES - 4);
    drive_mode = DRIVE_IDLE;
    start_monitors();
    reg_rd(ADDR_ID, value, 40);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID after the first resets: got %08h", value));
    end
    wait_cycle(cycle + LATENCY + 100);
    check_reset_values("after reset from a random start");

    // register reset alone in mid-traffic, with a read in progress
    $display("resets: rst_reg_n in mid-traffic");
    replay_setup();
    marker_cycles.delete();
    word_cycles.delete();
    case_words = 0;
    expect_index = 0;
    case_base = cycle + 2;
    check_mode = CHECK_CASE;
    drive_mode = DRIVE_CASE;
    wait_cycle(case_base + last_valid_line / 2);
    @(negedge clk_reg);
    reg_addr = ADDR_CONTROL;
    reg_write = 1'b0;
    reg_req = 1'b1;
    @(negedge clk_reg);
    #1.3;
    fork
      reg_reset_pulse(REG_RESET_CYCLES);
      begin
        @(negedge clk_reg);
        reg_req = 1'b0;
      end
    join
    reg_rd(ADDR_CONTROL, value, 12 + REG_READY_CYCLES + 1);
    if (value !== (config_mem[2] & CONTROL_MASK)) begin
      fail($sformatf("CONTROL after rst_reg_n: expected %08h, got %08h", config_mem[2] & CONTROL_MASK, value));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after rst_reg_n");
    wait_cycle(case_base + stim_count + drain_cycles);
    finish_case();
    readback_case(0, 0);
    reg_rd(ADDR_BLOCKS, blocks);

    // core reset alone while words arrive and decisions leave
    $display("resets: rst_core_n in mid-traffic");
    load_case("workload");
    replay_setup();
    expect_index = 0;
    case_base = cycle + 2;
    check_mode = CHECK_CASE;
    drive_mode = DRIVE_CASE;
    reset_cycle = int'(expect_mem[0][79:48]) + 40;
    if (expect_count == 0 || reset_cycle > last_valid_line) begin
      fail("workload case too short for a reset in mid-traffic");
    end
    wait_cycle(case_base + reset_cycle);
    #0.2;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        drive_mode = DRIVE_IDLE;
        check_mode = CHECK_LOOSE;
        wait_cycles(8);
        check_mode = CHECK_QUIET;
      end
    join
    reg_wr(TAP_ADDR[4], 32'h0000_0A0B, 40);
    check_held_ack("write in the first clk_reg cycle after rst_core_n");
    wait_cycle(cycle + LATENCY + 100);
    for (int i = 0; i < 6; i++) begin
      reg_expect(TAP_ADDR[i], i == 4 ? 32'h0000_0A0B : TAP_RESET[i], $sformatf("tap %0d after rst_core_n", i));
    end
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after rst_core_n");
    reg_expect(ADDR_MARKER_ERRORS, 32'h0, "MARKER_ERRORS after rst_core_n");
    reg_expect(ADDR_BLOCKS, 32'h0, "BLOCKS after rst_core_n");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_core_n");

    // core reset swept over the cycles of one register transfer
    $display("resets: rst_core_n swept over a register transfer");
    acked_before = 0;
    held_over = 0;
    in_flight = 0;
    for (int step = 0; step < 130; step++) begin
      real offset;
      realtime request_time;
      realtime ack_time;
      logic [31:0] written;
      logic [31:0] got;
      bit is_read;
      offset = -14.0 + step * period_ns;
      is_read = step % 5 == 4;
      written = {16'h0, 8'(step + 1), 8'hC3 ^ 8'(step)};
      fork
        begin
          if (offset < 0.0) begin
            #(-offset);
          end
          reg_access(!is_read, is_read ? ADDR_ID : TAP_ADDR[1], written, got, 60, 8);
        end
        begin
          if (offset >= 0.0) begin
            @(request_raised);
            #(offset);
          end
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      wait_until(core_ready_time() + 2 * period_ns);
      request_time = last_request_time;
      ack_time = last_ack_rise;
      if (request_time >= core_assert_time) begin
        check_held_ack($sformatf("sweep step %0d, request during reset", step));
      end
      if (ack_time < core_assert_time) begin
        acked_before++;
      end else if (ack_time >= core_ready_time()) begin
        held_over++;
      end else begin
        in_flight++;
      end
      if (is_read) begin
        if (got !== ID_VALUE) begin
          fail($sformatf("sweep step %0d: ID read got %08h", step, got));
        end
      end else begin
        reg_rd(TAP_ADDR[1], got);
        if (ack_time < core_assert_time) begin
          if (got !== TAP_RESET[1]) begin
            fail($sformatf("sweep step %0d: write acknowledged before rst_core_n was performed again (tap %08h)",
                           step, got));
          end
        end else if (ack_time >= core_ready_time()) begin
          if (got !== written) begin
            fail($sformatf("sweep step %0d: write pending over rst_core_n not performed (tap %08h, expected %08h)",
                           step, got, written));
          end
        end else if (got !== written && got !== TAP_RESET[1]) begin
          fail($sformatf("sweep step %0d: tap %08h after a write of %08h", step, got, written));
        end
      end
    end
    $display("resets: %0d transfers acknowledged before rst_core_n, %0d held over it, %0d acknowledged during it",
             acked_before, held_over, in_flight);

    // register reset swept over a transfer, the host dropping reg_req in the reset and repeating after it
    $display("resets: rst_reg_n swept over a register transfer");
    acked_before = 0;
    for (int step = 0; step < 60; step++) begin
      real offset;
      logic [31:0] written;
      bit acknowledged;
      offset = 0.4 + step * 2.0 * period_ns;
      written = {16'h0, 8'hA0 ^ 8'(step), 8'(step + 7)};
      fork
        reg_write_repeating(TAP_ADDR[3], written, acknowledged);
        begin
          @(request_raised);
          #(offset);
          reg_reset_pulse(REG_RESET_CYCLES);
        end
      join
      if (acknowledged) begin
        acked_before++;
      end
      wait_until(reg_release_time + (REG_READY_CYCLES + 1) * REG_PERIOD_NS);
      reg_expect(TAP_ADDR[3], written, $sformatf("tap after rst_reg_n sweep step %0d", step));
    end
    $display("resets: %0d of 60 transfers reset after their acknowledge", acked_before);

    // markers on either side of the core's ready edge
    $display("resets: markers at edges 15 and 16 after rst_core_n");
    marker_after_release(CORE_READY_CYCLES - 1, 1'b0);
    marker_after_release(CORE_READY_CYCLES, 1'b1);

    // both resets in either order
    $display("resets: both resets overlapping");
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        #10.3;
        reg_reset_pulse(REG_RESET_CYCLES);
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "ID after core then register reset");
    check_held_ack("read after core then register reset");
    fork
      reg_reset_pulse(REG_RESET_CYCLES);
      begin
        #5.1;
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    reg_wr(ADDR_CONTROL, 32'h0000_0071, 40);
    check_held_ack("write after register then core reset");
    reg_expect(ADDR_CONTROL, 32'h0000_0071, "CONTROL written after both resets");
    reg_wr(ADDR_CONTROL, CONTROL_RESET);
    check_reset_values("after both resets");

    // traffic after all resets
    $display("resets: traffic after the resets");
    full_rate_blocks(2, valid, marker);
    starts = '{0, 16};
    play_list(valid, marker, starts);
    reg_expect(ADDR_BLOCKS, 32'h2, "BLOCKS after traffic following the resets");
  endtask

  // bist
  task automatic wait_bist_done(realtime start, string what);
    realtime limit;
    limit = start + BIST_CYCLES * period_ns + 8 * REG_PERIOD_NS;
    while (bist_done !== 1'b1) begin
      @(negedge clk_reg);
      if ($realtime > limit) begin
        fail($sformatf("%s: bist_done not high %0.1f ns after the request or the last block", what, limit - start));
      end
    end
    if (bist_fail !== 1'b0) begin
      fail($sformatf("%s: bist_fail high", what));
    end
  endtask

  task automatic check_bist_result(logic [31:0] blocks, string what);
    reg_expect(ADDR_STATUS, 32'h0000_0004, {"STATUS after ", what});
    reg_expect(ADDR_BIST_FAIL_LO, 32'h0, {"BIST_FAIL_LO after ", what});
    reg_expect(ADDR_BIST_FAIL_HI, 32'h0, {"BIST_FAIL_HI after ", what});
    reg_expect(ADDR_MARKER_ERRORS, 32'h0, {"MARKER_ERRORS after ", what});
    reg_expect(ADDR_BLOCKS, blocks, {"BLOCKS after ", what});
  endtask

  // the first rise after a request must be the end of its own march
  task automatic wait_bist_done_fresh(realtime requested, string what);
    wait_bist_done(requested, what);
    if ($realtime < requested + MARCH_CYCLES * period_ns) begin
      fail($sformatf("%s: bist_done rose %0.1f ns after the request, before its march could end", what,
                     $realtime - requested));
    end
  endtask

  task automatic wait_bist_done_low(realtime requested, string what);
    while (bist_done !== 1'b0) begin
      @(negedge clk_reg);
      if ($realtime > requested + 8 * REG_PERIOD_NS) begin
        fail($sformatf("%s: bist_done still high after a new request", what));
      end
    end
  endtask

  // a march that ends while rst_reg_n is asserted shows its result from the
  // third clk_reg edge after the release
  task automatic bist_through_reg_reset(bit failing, string what);
    realtime requested;
    @(negedge clk_reg);
    bist_start = 1'b1;
    requested = $realtime;
    wait_bist_done_low(requested, what);
    repeat (2) @(negedge clk_reg);
    bist_start = 1'b0;
    wait_until(requested + 370 * period_ns);
    if (bist_done !== 1'b0) begin
      fail($sformatf("%s: bist_done high 370 core cycles after the request", what));
    end
    reg_reset_pulse(13);
    repeat (2) begin
      @(posedge clk_reg);
      #1.0;
      if (bist_done !== 1'b0) begin
        fail($sformatf("%s: bist_done high before the third clk_reg edge after rst_reg_n", what));
      end
    end
    @(posedge clk_reg);
    #1.0;
    if (bist_done !== 1'b1 || bist_fail !== failing) begin
      fail($sformatf("%s: bist_done %b and bist_fail %b at the third clk_reg edge after rst_reg_n, expected 1 and %b",
                     what, bist_done, bist_fail, failing));
    end
  endtask

  task automatic run_bist();
    logic [31:0] status;
    realtime requested;
    bit valid [$];
    bit marker [$];
    int starts [$];
    logic [31:0] blocks;
    load_case(REPLAY_CASE);
    watchdog_ns = (stim_count + drain_cycles + 10000) * period_ns + 60000.0;
    power_up();
    bist_done_allowed = 1'b1;
    if (bist_done !== 1'b0) begin
      fail("bist_done high after reset");
    end

    $display("bist: started by BIST_CONTROL");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before BIST");
    reg_wr(ADDR_BIST_CONTROL, 32'h0000_0001);
    requested = last_request_time;
    reg_rd(ADDR_STATUS, status);
    if (status[3:1] !== 3'b001) begin
      fail($sformatf("STATUS %08h just after the BIST_CONTROL write: not busy", status));
    end
    full_rate_blocks(3, valid, marker);
    starts.delete();
    fork
      play_list(valid, marker, starts);
      wait_bist_done(requested, "BIST_CONTROL start");
    join
    check_bist_result(32'h0, "BIST from BIST_CONTROL");

    $display("bist: traffic after BIST");
    setup_case();
    play_case(1'b0);
    readback_case(0, 0);
    reg_rd(ADDR_BLOCKS, blocks);
    if (bist_done !== 1'b1) begin
      fail("bist_done fell with no new request");
    end

    // the request follows the last marker and its block's last word, and is
    // acknowledged while decisions are still to leave
    $display("bist: BIST_CONTROL while blocks are in flight");
    setup_case();
    fork
      play_case(1'b0);
      begin
        int request_line;
        request_line = marker_line(1'b1) + 16;
        wait_cycle(cycle + 2 + request_line);
        reg_wr(ADDR_BIST_CONTROL, 32'h0000_0001);
        requested = last_request_time;
        if (expect_index >= expect_count) begin
          fail("BIST_CONTROL write acknowledged after the last decision word");
        end
        $display("bist: requested after case cycle %0d, handshake done in cycle %0d, last decision word in cycle %0d",
                 request_line, cycle - case_base, expect_mem[expect_count - 1][79:48]);
        wait_bist_done_low(requested, "request with blocks in flight");
        reg_rd(ADDR_STATUS, status);
        if (status[3:1] !== 3'b001) begin
          fail($sformatf("STATUS %08h with blocks in flight: expected bist_busy alone", status));
        end
        while (expect_index < expect_count) begin
          @(core_tick);
        end
        if (bist_done !== 1'b0) begin
          fail("bist_done high before the blocks in flight had left");
        end
      end
    join
    wait_bist_done(last_word_time, "request with blocks in flight");
    readback_case(blocks, 0);
    blocks = blocks + config_mem[16];
    check_bist_result(blocks, "BIST requested with blocks in flight");

    $display("bist: started by bist_start");
    @(negedge clk_reg);
    bist_start = 1'b1;
    requested = $realtime;
    wait_bist_done_low(requested, "bist_start");
    repeat (3) @(negedge clk_reg);
    bist_start = 1'b0;
    reg_rd(ADDR_STATUS, status);
    if (status[3:1] !== 3'b001) begin
      fail($sformatf("STATUS %08h just after bist_start: not busy", status));
    end
    full_rate_blocks(1, valid, marker);
    starts.delete();
    fork
      play_list(valid, marker, starts);
      wait_bist_done(requested, "bist_start");
    join
    check_bist_result(blocks, "BIST from bist_start");
    full_rate_blocks(1, valid, marker);
    starts = '{0};
    play_list(valid, marker, starts);
    reg_expect(ADDR_BLOCKS, blocks + 1, "BLOCKS after one block following BIST");
    blocks = blocks + 1;

    $display("bist: bist_start and BIST_CONTROL together");
    fork
      reg_wr(ADDR_BIST_CONTROL, 32'h0000_0001);
      begin
        @(negedge clk_reg);
        bist_start = 1'b1;
        requested = $realtime;
        wait_bist_done_low(requested, "both requests");
        repeat (2) @(negedge clk_reg);
        bist_start = 1'b0;
      end
    join
    wait_bist_done(requested, "both requests");
    wait_cycles(BIST_CYCLES + 200);
    if (bist_done !== 1'b1) begin
      fail("bist_done fell again after two requests together: more than one run");
    end
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after two requests together");
    reg_expect(ADDR_BLOCKS, blocks, "BLOCKS after the last BIST");

    // bist_done falls in rst_reg_n while the core keeps its result
    $display("bist: rst_reg_n after BIST");
    #1.7;
    reg_reset_pulse(REG_RESET_CYCLES);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail high at the end of rst_reg_n");
    end
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after rst_reg_n");

    // requests in the first cycle that the port takes them after rst_reg_n:
    // bist_done rises only at the end of the new run
    $display("bist: bist_start in the first cycle after rst_reg_n");
    #1.7;
    reg_reset_pulse(REG_RESET_CYCLES);
    @(posedge clk_reg);
    repeat (2) @(posedge clk_reg);
    @(negedge clk_reg);
    bist_start = 1'b1;
    requested = $realtime;
    wait_bist_done_fresh(requested, "bist_start just after rst_reg_n");
    bist_start = 1'b0;
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after the run that followed rst_reg_n");

    $display("bist: BIST_CONTROL in the first cycle after rst_reg_n");
    #1.7;
    reg_reset_pulse(REG_RESET_CYCLES);
    @(posedge clk_reg);
    requested = $realtime;
    fork
      reg_wr(ADDR_BIST_CONTROL, 32'h0000_0001);
      wait_bist_done_fresh(requested, "BIST_CONTROL just after rst_reg_n");
    join
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after the write that followed rst_reg_n");

    $display("bist: rst_reg_n while the march ends");
    bist_through_reg_reset(1'b0, "run that ended in rst_reg_n");
    reg_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after the run that ended in rst_reg_n");
  endtask

  // One SRAM carries a stuck-at-1 cell (+sram_fault names it). The march must
  // flag exactly that SRAM and the cluster's bist_fail.
  task automatic run_bist_fault();
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    string fault;
    realtime requested;
    realtime limit;
    if (!$value$plusargs("fail_low=%h", fail_low) || !$value$plusargs("fail_high=%h", fail_high)
        || !$value$plusargs("sram_fault=%s", fault)) begin
      fail("bist_fault needs +sram_fault, +fail_low and +fail_high");
    end
    watchdog_ns = 3 * BIST_CYCLES * period_ns + 80000.0;
    power_up();
    bist_done_allowed = 1'b1;
    bist_fail_allowed = 1'b1;
    $display("bist_fault: stuck cell in %s", fault);
    reg_wr(ADDR_BIST_CONTROL, 32'h0000_0001);
    requested = last_request_time;
    limit = requested + BIST_CYCLES * period_ns + 8 * REG_PERIOD_NS;
    while (bist_done !== 1'b1) begin
      @(negedge clk_reg);
      if ($realtime > limit) begin
        fail("bist_done not high in time with a faulty SRAM");
      end
    end
    if (bist_fail !== 1'b1) begin
      fail("bist_fail low with a faulty SRAM");
    end
    bist_fail_expected = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0000_000c, "STATUS after a failing BIST");
    reg_expect(ADDR_BIST_FAIL_LO, fail_low, "BIST_FAIL_LO after a failing BIST");
    reg_expect(ADDR_BIST_FAIL_HI, fail_high, "BIST_FAIL_HI after a failing BIST");

    // a second run keeps the result, and bist_done falls while it runs
    @(negedge clk_reg);
    bist_start = 1'b1;
    requested = $realtime;
    wait_bist_done_low(requested, "second faulty run");
    repeat (3) @(negedge clk_reg);
    bist_start = 1'b0;
    limit = requested + BIST_CYCLES * period_ns + 8 * REG_PERIOD_NS;
    while (bist_done !== 1'b1) begin
      @(negedge clk_reg);
      if ($realtime > limit) begin
        fail("second faulty run: bist_done not high in time");
      end
    end
    if (bist_fail !== 1'b1) begin
      fail("second faulty run: bist_fail low");
    end
    reg_expect(ADDR_BIST_FAIL_HI, fail_high, "BIST_FAIL_HI after the second run");

    $display("bist_fault: rst_reg_n while a failing march ends");
    bist_through_reg_reset(1'b1, "faulty run that ended in rst_reg_n");
    reg_expect(ADDR_STATUS, 32'h0000_000c, "STATUS after the faulty run that ended in rst_reg_n");
    reg_expect(ADDR_BIST_FAIL_HI, fail_high, "BIST_FAIL_HI after the faulty run that ended in rst_reg_n");

    // rst_core_n alone clears the result, and the pins never show it as a pass
    $display("bist_fault: rst_core_n after a failing run");
    #0.9;
    core_reset_pulse(CORE_RESET_CYCLES);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail high at the end of rst_core_n");
    end
    wait_until(core_ready_time());
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_core_n following a failing run");
    reg_expect(ADDR_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI after rst_core_n");
  endtask

  // test selection
  initial begin
    wait (clocks_running);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": run_case_test("workload", 1'b1);
      "half_load", "idle_after", "stop_midstream", "lms", "lms_step", "markers", "late_words_lanes", "late_words_limit": run_case_test(test_name, 1'b0);
      "gap_single": run_case_list('{"gap_single", "overlap", "late_words", "late_words_lanes", "late_words_limit", "late_reuse"});
      "regport": run_regport();
      "resets": run_resets();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
