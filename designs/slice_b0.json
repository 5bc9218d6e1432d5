{
  "top": "cdpi_slice",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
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
    "instance": "dut.u_slice0",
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
      "name": "fakeram7_2048x39",
      "model": "tb/models/fakeram7_2048x39.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
