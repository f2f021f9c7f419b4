{
  "top": "bhs_dec",
  "files": [
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeram_256x64.v",
    "rtl/common/bhs_icg.sv",
    "rtl/common/bhs_sram_rf128x64.sv",
    "rtl/common/bhs_sram_rf64x64.sv",
    "rtl/common/bhs_sram_sp256x128.sv",
    "rtl/common/bhs_sram_sp256x64.sv",
    "rtl/dec/bhs_dec_rotate.sv",
    "rtl/dec/bhs_dec_popcount.sv",
    "rtl/dec/bhs_dec_seq.sv",
    "rtl/dec/bhs_dec_read.sv",
    "rtl/dec/bhs_dec_minima.sv",
    "rtl/dec/bhs_dec_wb.sv",
    "rtl/dec/bhs_dec_synd.sv",
    "rtl/dec/bhs_dec_ctrl.sv",
    "rtl/dec/bhs_dec_report.sv",
    "rtl/dec/bhs_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bhs_dec_tb",
    "files": [
      "tb/bhs_dec_port_check.sv",
      "tb/bhs_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=random +seed=2",
      "+test=iterations",
      "+test=illegal",
      "+test=slowtable",
      "+test=bubble",
      "+test=reset",
      "+test=cfgbusy",
      "+test=backpressure",
      "+test=backtoback",
      "+test=extreme",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bhs_dec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}