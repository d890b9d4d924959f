{
  "top": "amc",
  "files": [
    "rtl/amc_pkg.sv",
    "rtl/amc_clock_gate.sv",
    "rtl/amc_sync.sv",
    "rtl/amc_reset_sync.sv",
    "rtl/amc_skid.sv",
    "rtl/amc_sram_256x128.sv",
    "rtl/amc_sram_256x64.sv",
    "rtl/amc_apb.sv",
    "rtl/amc_regs.sv",
    "rtl/amc_cmd_in.sv",
    "rtl/amc_nbr.sv",
    "rtl/amc_inherit.sv",
    "rtl/amc_construct.sv",
    "rtl/amc_temporal.sv",
    "rtl/amc_list.sv",
    "rtl/amc_xbar.sv",
    "rtl/amc_seq.sv",
    "rtl/amc_lane.sv",
    "rtl/amc_mv_out.sv",
    "rtl/amc_wb.sv",
    "rtl/amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amc_tb",
    "files": [
      "model/amc_model_pkg.sv",
      "tb/amc_tb_pkg.sv",
      "tb/amc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=depchain",
      "+test=ctu",
      "+test=fallback",
      "+test=wbstall",
      "+test=tiles",
      "+test=apbreset",
      "+test=resets",
      "+test=edges",
      "+test=errors",
      "+test=clips"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/amc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu8_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
