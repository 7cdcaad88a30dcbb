{
  "top": "brecon_rxd",
  "files": [
    "rtl/brecon_rxd.sv",
    "rtl/rxd_action.sv",
    "rtl/rxd_clock_buf.sv",
    "rtl/rxd_clock_gate.sv",
    "rtl/rxd_clock_mux.sv",
    "rtl/rxd_clocks.sv",
    "rtl/rxd_commit.sv",
    "rtl/rxd_core_regs.sv",
    "rtl/rxd_counters.sv",
    "rtl/rxd_csum.sv",
    "rtl/rxd_datapath.sv",
    "rtl/rxd_div2_regs.sv",
    "rtl/rxd_fcs.sv",
    "rtl/rxd_ingress.sv",
    "rtl/rxd_learn.sv",
    "rtl/rxd_lookup.sv",
    "rtl/rxd_parser.sv",
    "rtl/rxd_ram_256x128.sv",
    "rtl/rxd_ram_256x64.sv",
    "rtl/rxd_regs.sv",
    "rtl/rxd_rf_128x64.sv",
    "rtl/rxd_rf_64x64.sv",
    "rtl/rxd_shifter.sv",
    "rtl/rxd_sync.sv",
    "rtl/rxd_tables.sv"
  ],
  "inc": [],
  "defines": {
    "RXD_WAYS": 3
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brecon_rxd_tb",
    "files": [
      "model/rxd_model_pkg.sv",
      "tb/rxd_tb_pkg.sv",
      "tb/brecon_rxd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=errors",
      "+test=learn",
      "+test=regs",
      "+test=meters",
      "+test=reset_core",
      "+test=reset_div2",
      "+test=reset_div4",
      "+test=review1",
      "+test=review2",
      "+test=review3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rxd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
