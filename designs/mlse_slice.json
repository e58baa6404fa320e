{
  "top": "mlse_slice",
  "files": [
    "rtl/acs.sv",
    "rtl/axis_distance.sv",
    "rtl/branch_metrics.sv",
    "rtl/channel_tail.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_datapath.sv",
    "rtl/error_sums.sv",
    "rtl/mlse_engine.sv",
    "rtl/mlse_slice.sv",
    "rtl/output_buffer.sv",
    "rtl/post_filter.sv",
    "rtl/slice_bist.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/survivor_write.sv",
    "rtl/traceback.sv",
    "rtl/window_capture.sv",
    "rtl/window_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "spec": "doc/specification.rst",
  "model": "model/mlse.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "bench": {
    "top": "mlse_cluster_tb",
    "files": [
      "rtl/bist_control.sv",
      "rtl/broadcast_stage.sv",
      "rtl/clock_control.sv",
      "rtl/input_stage.sv",
      "rtl/lms.sv",
      "rtl/merge_stage.sv",
      "rtl/mlse_cluster.sv",
      "rtl/output_stage.sv",
      "rtl/register_file.sv",
      "rtl/register_port.sv",
      "rtl/reset_control.sv",
      "rtl/reset_sync.sv",
      "rtl/sequencer.sv",
      "rtl/synchronizer.sv",
      "tb/mlse_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle_after",
      "+test=stop_midstream",
      "+test=gap_single",
      "+test=lms",
      "+test=lms_step",
      "+test=markers",
      "+test=regport",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_slice5,g_engine[1],u_survivor +fail_low=0 +fail_high=800"
    ],
    "instance": "dut.u_slice3"
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mlse_slice.func.sdc"
    ]
  }
}