{
  "top": "olf",
  "files": [
    "rtl/olf_sync.sv",
    "rtl/olf_reset_sync.sv",
    "rtl/olf_clock_gate.sv",
    "rtl/olf_ram_rowbuf.sv",
    "rtl/olf_ram_flags.sv",
    "rtl/olf_rf_current.sv",
    "rtl/olf_in.sv",
    "rtl/olf_rowbuf.sv",
    "rtl/olf_wb.sv",
    "rtl/olf_regs.sv",
    "rtl/olf_lane.sv",
    "rtl/olf_xpose.sv",
    "rtl/olf_edge.sv",
    "rtl/olf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "olf_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/ICGx1_ASAP7_75t_L.sv",
      "tb/macros/AO22x1_ASAP7_75t_L.sv",
      "tb/olf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=pictures",
      "+test=config_set",
      "+test=sweep",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=registers",
      "+test=widths +seed=1",
      "+test=input_errors",
      "+test=patterns +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/step_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/olf_func.sdc",
      "constraints/olf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SMPTE 421M, sections 8.5 and 8.6"
    ]
  }
}
