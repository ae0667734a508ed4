{
  "top": "lsc",
  "files": [
    "rtl/lsc_secded64.sv",
    "rtl/lsc_secded39.sv",
    "rtl/lsc_sync.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_sram_2p.sv",
    "rtl/lsc_sram_1p.sv",
    "rtl/lsc_reg_port.sv",
    "rtl/lsc_regs.sv",
    "rtl/lsc_tcm.sv",
    "rtl/lsc_coal_buf.sv",
    "rtl/lsc_lane.sv",
    "rtl/lsc_compare.sv",
    "rtl/lsc_commit.sv",
    "rtl/lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=mismatch +seed=3",
      "+test=partial +seed=4",
      "+test=errors +seed=5",
      "+test=limits +seed=6",
      "+test=order +seed=7",
      "+test=regs +seed=8",
      "+test=reset +seed=9",
      "+test=model +seed=10",
      "+test=held +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
