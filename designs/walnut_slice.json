{
  "top": "walnut_slice",
  "files": [
    "rtl/walnut_slice*.v",
    "rtl/walnut_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "walnut_rx_tb",
    "files": [
      "rtl/walnut_clock_gate.v",
      "rtl/walnut_clock_mux.v",
      "rtl/walnut_reset_sync.v",
      "rtl/walnut_sram.v",
      "rtl/walnut_rx*.v",
      "tb/fakeram_256x64.v",
      "tb/walnut_rx_tb.sv"
    ],
    "inc": [
      "rtl",
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=gaps",
      "+test=period",
      "+test=adapt",
      "+test=capture",
      "+test=idle",
      "+test=reset_dsp",
      "+test=reset_cfg",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walnut_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/walnut_slice.tcl",
    "sdc": [
      "constraints/walnut_slice.func.sdc",
      "constraints/walnut_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
