{
  "top": "zevio_tex",
  "files": [
    "rtl/tex_pkg.sv",
    "rtl/tex_aligner.sv",
    "rtl/tex_bank.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_fill_if.sv",
    "rtl/tex_filter.sv",
    "rtl/tex_lane.sv",
    "rtl/tex_pkt_in.sv",
    "rtl/tex_post.sv",
    "rtl/tex_reset_sync.sv",
    "rtl/tex_staging.sv",
    "rtl/tex_status.sv",
    "rtl/tex_tile_if.sv",
    "rtl/tex_tile_ram.sv",
    "rtl/zevio_tex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zevio_tex_tb",
    "files": [
      "tb/tex_activity_pkg.sv",
      "model/tex_model_pkg.sv",
      "tb/tex_bench_pkg.sv",
      "tb/tex_test_pkg.sv",
      "tb/tex_port_checker.sv",
      "tb/zevio_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=gaps",
      "+test=commands",
      "+test=backpressure",
      "+test=reset_traffic",
      "+test=reset_l2",
      "+test=pixels",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tex_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
