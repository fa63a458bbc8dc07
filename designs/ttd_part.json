{
  "top": "ttd_part",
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
    "rtl/ttd_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ttd_part_tb",
    "files": [
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram_256x64.v",
      "tb/ttd_part_tb.sv"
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
      "+test=cfg",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ttd_part/config.mk",
    "sdc": [
      "flow/ttd_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
