// bound into the bench: opens the activity dump at a steady cycle of the
// case and ends the run after whole periods, so the dump holds the window only
module power_window (
  input int cycle,
  input int case_base,
  input int drive_mode
);

  localparam int DRIVE_CASE = 1;

  bit open = 1'b0;
  int start = -1;
  int cycles = 0;
  string dump_file = "";
  realtime open_time = 0.0;

  initial begin
    if (!$value$plusargs("power_start=%d", start) || !$value$plusargs("power_cycles=%d", cycles)
        || !$value$plusargs("power_dump=%s", dump_file)) begin
      $display("POWER ERROR: +power_start, +power_cycles and +power_dump are all needed");
      $finish;
    end
  end

  always @(cycle) begin
    if (drive_mode == DRIVE_CASE && cycle - case_base == start && !open) begin
      $dumpfile(dump_file);
      $dumpvars;
      open = 1'b1;
      open_time = $realtime;
      $display("POWER window open at case cycle %0d, %0.3f ns", start, open_time);
    end else if (open && cycle - case_base == start + cycles) begin
      open = 1'b0;
      $display("POWER window closed at case cycle %0d, %0.3f ns, %0d cycles", start + cycles, $realtime,
               cycles);
      $finish;
    end
  end

endmodule

// bound into every sram macro: cycles in the window with a read, a write
// or either, counted on the macro's gated clocks
module power_sram_count (
  input logic rclk,
  input logic wclk
);

  int reads = 0;
  int writes = 0;
  int active = 0;
  wire access_clk = rclk | wclk;

  always @(posedge rclk)
    if (mlse_cluster_tb.u_power_window.open)
      reads++;

  always @(posedge wclk)
    if (mlse_cluster_tb.u_power_window.open)
      writes++;

  always @(posedge access_clk)
    if (mlse_cluster_tb.u_power_window.open)
      active++;

  final
    $display("POWER sram %m reads %0d writes %0d active %0d", reads, writes, active);

endmodule

bind mlse_cluster_tb power_window u_power_window (
  .cycle      (cycle),
  .case_base  (case_base),
  .drive_mode (drive_mode)
);

bind fakeregfile_64x64 power_sram_count u_power_sram (
  .rclk (rclk),
  .wclk (wclk)
);
