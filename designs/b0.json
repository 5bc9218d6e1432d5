{
  "top": "cdpi_top",
  "files": [
    "build/b0/rtl/cdpi_pkg.sv",
    "build/b0/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdpi_tb",
    "files": [
      "build/b0/tb/cdpi_tb_protocol.sv",
      "build/b0/tb/cdpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=span",
      "+test=stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=flood",
      "+test=hold",
      "+test=resets",
      "+test=registers",
      "+test=sender",
      "+test=segments"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "model": "tb/models/fakeram7_2048x39.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "cdpi_slice",
      "model": "build/b0/rtl/cdpi_slice.sv",
      "hardened": "signoff/slice_b0.toml"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
