{
  "top": "rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc_cg.sv",
    "rtl/rmsc_rst_sync.sv",
    "rtl/rmsc_clkdiv.sv",
    "rtl/rmsc_regs.sv",
    "rtl/rmsc_sram_512x64.sv",
    "rtl/rmsc_sram_1024x64.sv",
    "rtl/rmsc_delay.sv",
    "rtl/rmsc_in.sv",
    "rtl/rmsc_linebuf.sv",
    "rtl/rmsc_wint.sv",
    "rtl/rmsc_qstat.sv",
    "rtl/rmsc_div.sv",
    "rtl/rmsc_solver.sv",
    "rtl/rmsc_coefbuf.sv",
    "rtl/rmsc_apply.sv",
    "rtl/rmsc_out.sv",
    "rtl/rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmsc_tb",
    "files": [
      "tb/rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=numerics",
      "+test=bypass",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=axil_first",
      "+test=errors",
      "+test=status_clear",
      "+test=regs",
      "+test=sizes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rmsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
