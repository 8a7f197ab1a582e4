{
  "top": "bfs_checker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_frontier.sv",
    "rtl/sram_segment.sv",
    "rtl/sram_bitmap.sv",
    "rtl/list_ingress.sv",
    "rtl/segment_buffer.sv",
    "rtl/lane_decoder.sv",
    "rtl/probe_window.sv",
    "rtl/lane.sv",
    "rtl/probe_crossbar.sv",
    "rtl/frontier_bank.sv",
    "rtl/collector.sv",
    "rtl/dispatcher.sv",
    "rtl/csr_bridge.sv",
    "rtl/csr_regs.sv",
    "rtl/bfs_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfs_checker_tb",
    "files": [
      "tb/bfs_checker_tb_pkg.sv",
      "tb/bfs_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=1",
      "+test=backpressure +seed=2 +seed2=12",
      "+test=two_passes +seed=3",
      "+test=malformed +seed=4",
      "+test=reset_load +seed=5",
      "+test=reset_lists +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=reset_start +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=registers +seed=10",
      "+test=queues +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bfs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
