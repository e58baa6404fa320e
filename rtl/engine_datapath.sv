module engine_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        block_start,
  input  logic [47:0] taps,
  input  logic        sample_valid,
  input  logic [11:0] sample_data,
  input  logic [11:0] sample_lead,
  input  logic        slot_start,
  output logic        surv_ren,
  output logic [5:0]  surv_raddr,
  output logic        surv_wen,
  output logic [5:0]  surv_waddr,
  output logic [63:0] surv_wdata,
  input  logic [63:0] surv_rdata,
  output logic        out_valid,
  output logic [23:0] out_dec,
  output logic [95:0] err_words,
  output logic        busy
);

  logic                   datapath_clk;
  logic                   taps_clk;
  logic                   coef_clk;
  logic                   tail_clk;
  logic                   traceback_clk;
  logic                   output_clk;
  logic                   word_clk;
  logic                   front_on;
  logic [3:0]             front_count;
  logic                   lead_load;
  logic                   window_load;
  logic                   tail_load;
  logic                   acs_init;
  logic                   acs_first;
  logic [47:0]            block_taps;
  logic [11:0]            sample_prev;
  logic [8:0]             z_i;
  logic [8:0]             z_q;
  logic [15:0][8:0]       tail_i;
  logic [15:0][8:0]       tail_q;
  logic [15:0][3:0][12:0] metric;
  logic [15:0][3:0][1:0]  index;
  logic [3:0][3:0]        decision;
  logic [3:0][14:0]       path_metric;
  logic [3:0][1:0]        newest_prev;
  logic                   step_valid;
  logic [6:0]             step;
  logic                   block_half;
  logic                   last_word;
  logic [1:0]             best_state;
  logic                   word_load;
  logic                   traceback_active;
  logic                   store;
  logic [15:0]            codes;

  // clock gates
  clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (~rst_n | block_start | front_on | step_valid),
    .test_mode (test_mode),
    .gclk      (datapath_clk)
  );

  clock_gate u_taps_gate (
    .clk       (clk),
    .enable    (block_start),
    .test_mode (test_mode),
    .gclk      (taps_clk)
  );

  clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (window_load),
    .test_mode (test_mode),
    .gclk      (coef_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .test_mode (test_mode),
    .gclk      (tail_clk)
  );

  clock_gate u_traceback_gate (
    .clk       (clk),
    .enable    (~rst_n | last_word | traceback_active),
    .test_mode (test_mode),
    .gclk      (traceback_clk)
  );

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (~rst_n | store | slot_start | out_valid),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (~rst_n | word_load),
    .test_mode (test_mode),
    .gclk      (word_clk)
  );

  // block start sequence
  // each stage takes the new block's taps in the cycle after the previous
  // block's last symbol has left it, because blocks follow without a gap
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      front_on <= 1'b0;
      front_count <= 4'd0;
      acs_init <= 1'b0;
      acs_first <= 1'b0;
    end else begin
      front_on <= block_start | (front_on & (front_count != 4'd13));
      front_count <= block_start ? 4'd1 : front_count + 4'd1;
      acs_init <= front_on & (front_count == 4'd11);
      acs_first <= acs_init;
    end
  end

  assign lead_load = front_on & (front_count == 4'd5);
  assign window_load = front_on & (front_count == 4'd7);
  assign tail_load = front_on & (front_count == 4'd10);

  always_ff @(posedge taps_clk) begin
    block_taps <= taps;
  end

  post_filter u_post_filter (
    .clk         (datapath_clk),
    .coef_clk    (coef_clk),
    .coef        (block_taps[31:0]),
    .sample_data (sample_data),
    .sample_lead (sample_lead),
    .lead_load   (lead_load),
    .window_load (window_load),
    .sample_prev (sample_prev),
    .z_i         (z_i),
    .z_q         (z_q)
  );

  branch_metrics u_branch_metrics (
    .clk      (datapath_clk),
    .tail_clk (tail_clk),
    .h1_re    (block_taps[39:32]),
    .h1_im    (block_taps[47:40]),
    .z_i      (z_i),
    .z_q      (z_q),
    .tail_i   (tail_i),
    .tail_q   (tail_q),
    .metric   (metric),
    .index    (index)
  );

  acs u_acs (
    .clk         (datapath_clk),
    .init        (acs_init),
    .metric      (metric),
    .index       (index),
    .decision    (decision),
    .path_metric (path_metric),
    .newest_prev (newest_prev)
  );

  survivor_write u_survivor_write (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .first      (acs_first),
    .decision   (decision),
    .step_valid (step_valid),
    .step       (step),
    .block_half (block_half),
    .last_word  (last_word),
    .wen        (surv_wen),
    .waddr      (surv_waddr),
    .wdata      (surv_wdata)
  );

  error_sums u_error_sums (
    .clk         (datapath_clk),
    .word_clk    (word_clk),
    .rst_n       (rst_n),
    .path_metric (path_metric),
    .decision    (decision),
    .newest_prev (newest_prev),
    .step_valid  (step_valid),
    .step        (step),
    .tail_i      (tail_i),
    .tail_q      (tail_q),
    .z_i         (z_i),
    .z_q         (z_q),
    .sample_prev (sample_prev),
    .best_state  (best_state),
    .word_load   (word_load),
    .words       (err_words)
  );

  traceback u_traceback (
    .clk        (traceback_clk),
    .rst_n      (rst_n),
    .start      (last_word),
    .block_half (block_half),
    .best_state (best_state),
    .rdata      (surv_rdata),
    .ren        (surv_ren),
    .raddr      (surv_raddr),
    .active     (traceback_active),
    .store      (store),
    .codes      (codes)
  );

  output_buffer u_output_buffer (
    .clk        (output_clk),
    .rst_n      (rst_n),
    .store      (store),
    .codes      (codes),
    .slot_start (slot_start),
    .out_valid  (out_valid),
    .out_dec    (out_dec)
  );

  assign busy = front_on | step_valid | traceback_active | out_valid;

endmodule
