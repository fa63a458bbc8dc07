{
  "top": "mesquite_ttd",
  "files": [
    "rtl/farrow.sv",
    "rtl/rotator.sv",
    "rtl/sample_buffer.sv",
    "rtl/tap_window.sv",
    "rtl/chan.sv",
    "rtl/cal_ram.sv",
    "rtl/geom.sv",
    "rtl/psum.sv",
    "rtl/switch_ctrl.sv",
    "rtl/ttd_part.sv",
    "rtl/beam_sum.sv",
    "rtl/cfg_ctrl.sv",
    "rtl/part_bus.sv",
    "rtl/pnt_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/sync2.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/smp_fanout.sv",
    "rtl/timebase.sv",
    "rtl/ttd_spine.sv",
    "rtl/mesquite_ttd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesquite_ttd_tb",
    "files": [
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram_256x64.v",
      "tb/mesquite_ttd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=steps",
      "+test=handover",
      "+test=late",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=calib",
      "+test=cascade",
      "+test=ring_fwd"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "ttd_part",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mesquite_ttd/config.mk",
    "sdc": [
      "flow/mesquite_ttd/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
