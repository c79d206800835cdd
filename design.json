{
  "top": "cre",
  "files": [
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_sram_delay.sv",
    "rtl/cre_sram_dump.sv",
    "rtl/cre_input.sv",
    "rtl/cre_beamformer.sv",
    "rtl/cre_fir.sv",
    "rtl/cre_normalizer.sv",
    "rtl/cre_delay_line.sv",
    "rtl/cre_nco.sv",
    "rtl/cre_lag.sv",
    "rtl/cre_correlator.sv",
    "rtl/cre_dump.sv",
    "rtl/cre_regs.sv",
    "rtl/cre_apb_bridge.sv",
    "rtl/cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=sustained",
      "+test=idle +case=idle",
      "+test=partial +case=partial",
      "+test=resets +case=resets",
      "+test=apb_errors +case=apb_errors",
      "+test=overflow +case=overflow",
      "+test=settings +case=settings",
      "+test=commit_race +case=commit_race",
      "+test=rate +case=rate",
      "+test=delay_limits +case=delay_limits",
      "+test=reset_phases +seed=1",
      "+test=write_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
