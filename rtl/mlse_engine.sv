module mlse_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             sym_valid,
  input  logic [71:0]      sym_lanes,
  input  logic             seq_capture,
  input  logic             seq_first,
  input  logic             seq_block,
  input  logic             seq_cancel,
  input  logic             seq_close,
  input  logic             seq_slot,
  input  logic [47:0]      taps,
  output logic             out_valid,
  output logic [23:0]      out_dec,
  output logic [95:0]      err_words,
  input  logic             bist_active,
  input  logic             bist_ren,
  input  logic [5:0]       bist_raddr,
  input  logic             bist_wen,
  input  logic [5:0]       bist_waddr,
  input  logic             bist_pattern,
  output logic [2:0][63:0] memory_rdata
);

  logic            window_half;
  logic [1:0][4:0] captured_words;
  logic [1:0]      first_window;
  logic            capture_wen;
  logic [5:0]      capture_waddr;
  logic [71:0]     capture_wdata;
  logic            reader_ren_a;
  logic            reader_ren_b;
  logic [5:0]      reader_raddr;
  logic            sample_valid;
  logic [11:0]     sample_data;
  logic [11:0]     sample_lead;
  logic            surv_ren;
  logic [5:0]      surv_raddr;
  logic            surv_wen;
  logic [5:0]      surv_waddr;
  logic [63:0]     surv_wdata;
  logic [63:0]     bist_wdata;
  logic [63:0]     window_a_rdata;
  logic [63:0]     window_b_rdata;
  logic [63:0]     survivor_rdata;
  logic            window_a_ren;
  logic            window_b_ren;
  logic [5:0]      window_raddr;
  logic            window_wen;
  logic [5:0]      window_waddr;
  logic [63:0]     window_a_wdata;
  logic [63:0]     window_b_wdata;
  logic            survivor_ren;
  logic [5:0]      survivor_raddr;
  logic            survivor_wen;
  logic [5:0]      survivor_waddr;
  logic [63:0]     survivor_wdata;

  // capture
  window_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sym_valid      (sym_valid),
    .sym_lanes      (sym_lanes),
    .seq_capture    (seq_capture),
    .seq_first      (seq_first),
    .seq_cancel     (seq_cancel),
    .seq_close      (seq_close),
    .window_half    (window_half),
    .captured_words (captured_words),
    .first_window   (first_window),
    .wen            (capture_wen),
    .waddr          (capture_waddr),
    .wdata          (capture_wdata)
  );

  // reader
  window_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .block_start    (seq_block),
    .window_half    (window_half),
    .captured_words (captured_words),
    .first_window   (first_window),
    .ren_a          (reader_ren_a),
    .ren_b          (reader_ren_b),
    .raddr          (reader_raddr),
    .rdata_a        (window_a_rdata[35:0]),
    .rdata_b        (window_b_rdata[35:0]),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_lead    (sample_lead)
  );

  // datapath
  engine_datapath u_datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .block_start  (seq_block),
    .taps         (taps),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_lead  (sample_lead),
    .slot_start   (seq_slot),
    .surv_ren     (surv_ren),
    .surv_raddr   (surv_raddr),
    .surv_wen     (surv_wen),
    .surv_waddr   (surv_waddr),
    .surv_wdata   (surv_wdata),
    .surv_rdata   (survivor_rdata),
    .out_valid    (out_valid),
    .out_dec      (out_dec),
    .err_words    (err_words),
    .busy         ()
  );

  // memory ports, taken over by the march while it runs
  assign bist_wdata = {64{bist_pattern}};

  assign window_a_ren = bist_active ? bist_ren : reader_ren_a;
  assign window_b_ren = bist_active ? bist_ren : reader_ren_b;
  assign window_raddr = bist_active ? bist_raddr : reader_raddr;
  assign window_wen = bist_active ? bist_wen : capture_wen;
  assign window_waddr = bist_active ? bist_waddr : capture_waddr;
  assign window_a_wdata = bist_active ? bist_wdata : {28'd0, capture_wdata[35:0]};
  assign window_b_wdata = bist_active ? bist_wdata : {28'd0, capture_wdata[71:36]};

  assign survivor_ren = bist_active ? bist_ren : surv_ren;
  assign survivor_raddr = bist_active ? bist_raddr : surv_raddr;
  assign survivor_wen = bist_active ? bist_wen : surv_wen;
  assign survivor_waddr = bist_active ? bist_waddr : surv_waddr;
  assign survivor_wdata = bist_active ? bist_wdata : surv_wdata;

  // window buffer, lanes 0 to 2 in A and 3 to 5 in B
  sram_1r1w_64x64 u_window_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (window_a_ren),
    .raddr     (window_raddr),
    .rdata     (window_a_rdata),
    .wen       (window_wen),
    .waddr     (window_waddr),
    .wdata     (window_a_wdata)
  );

  sram_1r1w_64x64 u_window_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (window_b_ren),
    .raddr     (window_raddr),
    .rdata     (window_b_rdata),
    .wen       (window_wen),
    .waddr     (window_waddr),
    .wdata     (window_b_wdata)
  );

  // survivor memory
  sram_1r1w_64x64 u_survivor (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (survivor_ren),
    .raddr     (survivor_raddr),
    .rdata     (survivor_rdata),
    .wen       (survivor_wen),
    .waddr     (survivor_waddr),
    .wdata     (survivor_wdata)
  );

  assign memory_rdata[0] = window_a_rdata;
  assign memory_rdata[1] = window_b_rdata;
  assign memory_rdata[2] = survivor_rdata;

endmodule
