{
  "top": "pcec",
  "files": [
    "rtl/pcec_pkg.sv",
    "rtl/pcec_tables_pkg.sv",
    "rtl/pcec_icg.sv",
    "rtl/pcec_sync.sv",
    "rtl/pcec_reset_sync.sv",
    "rtl/pcec_acc_ram.sv",
    "rtl/pcec_rep_ram.sv",
    "rtl/pcec_rx_in.sv",
    "rtl/pcec_rep_in.sv",
    "rtl/pcec_feature.sv",
    "rtl/pcec_rotator.sv",
    "rtl/pcec_peak.sv",
    "rtl/pcec_lane.sv",
    "rtl/pcec_corr.sv",
    "rtl/pcec_nco.sv",
    "rtl/pcec_lms_fir.sv",
    "rtl/pcec_canceller.sv",
    "rtl/pcec_cordic.sv",
    "rtl/pcec_seed.sv",
    "rtl/pcec_sequencer.sv",
    "rtl/pcec_cdc.sv",
    "rtl/pcec_apb_regs.sv",
    "rtl/pcec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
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
    "top": "pcec_tb",
    "files": [
      "tb/pcec_tb_apb.sv",
      "tb/pcec_tb_replica.sv",
      "tb/pcec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full32",
      "+test=offsets",
      "+test=bins",
      "+test=limits",
      "+test=workload",
      "+test=rates",
      "+test=resets",
      "+test=errors",
      "+test=walk_later",
      "+test=walk_earlier",
      "+test=walk_upper",
      "+test=decide"
    ],
    "defines": [
      "PCEC_APB_UP_DELAY_NS=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Robust Brute Force and Reduced Complexity Timing Synchronization (IEEE 802.11a/g)",
      "Improvement of a Time Synchronization Algorithm (IEEE 802.11a/g)"
    ]
  }
}
