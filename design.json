{
  "top": "bhs_top",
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
    "rtl/dec/bhs_dec.sv",
    "rtl/macros/fakeram7_256x256.v",
    "rtl/common/bhs_sync.sv",
    "rtl/common/bhs_sram_sp256x256.sv",
    "rtl/common/bhs_axis_slice.sv",
    "rtl/top/bhs_clk.sv",
    "rtl/top/bhs_axil.sv",
    "rtl/top/bhs_dist.sv",
    "rtl/top/bhs_collect.sv",
    "rtl/top/bhs_fit.sv",
    "rtl/top/bhs_rank.sv",
    "rtl/top/bhs_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bhs_top_tb",
    "files": [
      "tb/bhs_top_axil_check.sv",
      "tb/bhs_top_axis_check.sv",
      "tb/bhs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=block,cutwrite",
      "+test=rstcore",
      "+test=rstctl,reduced",
      "+test=rstboth,framing",
      "+test=powerup +verilator+rand+reset+1",
      "+test=cfgbusy,reuse,cutclear",
      "+test=backpressure,slices,rankhold",
      "+test=collide,longlayer,lateextra",
      "+test=extreme,fitwindow",
      "+test=rank,strobes",
      "+test=blockswitch,clearflight"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "bhs_dec",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bhs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}