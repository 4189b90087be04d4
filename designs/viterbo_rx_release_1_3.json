{
  "top": "viterbo_rx",
  "files": [
    "build/eco/release_1_3/rtl/lib/bit_sync.sv",
    "build/eco/release_1_3/rtl/lib/clock_gate.sv",
    "build/eco/release_1_3/rtl/lib/reset_sync.sv",
    "build/eco/release_1_3/rtl/lib/sram_2p_256x32.sv",
    "build/eco/release_1_3/rtl/pair/dfe_tail.sv",
    "build/eco/release_1_3/rtl/pair/echo_canceller.sv",
    "build/eco/release_1_3/rtl/pair/far_echo.sv",
    "build/eco/release_1_3/rtl/pair/ffe.sv",
    "build/eco/release_1_3/rtl/pair/next_canceller.sv",
    "build/eco/release_1_3/rtl/pair/pair_control.sv",
    "build/eco/release_1_3/rtl/pair/rx_pair.sv",
    "build/eco/release_1_3/rtl/pair/signal_quality.sv",
    "build/eco/release_1_3/rtl/pair/viterbi_pair.sv",
    "build/eco/release_1_3/rtl/top/apb_slave.sv",
    "build/eco/release_1_3/rtl/top/bus_station.sv",
    "build/eco/release_1_3/rtl/top/config_bus.sv",
    "build/eco/release_1_3/rtl/top/delay_line.sv",
    "build/eco/release_1_3/rtl/top/deskew.sv",
    "build/eco/release_1_3/rtl/top/register_block.sv",
    "build/eco/release_1_3/rtl/top/timing_detector.sv",
    "build/eco/release_1_3/rtl/top/tx_distribution.sv",
    "build/eco/release_1_3/rtl/top/viterbo_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "viterbo_rx_tb",
    "files": [
      "build/eco/release_1_3/tb/test_channel.sv",
      "build/eco/release_1_3/tb/viterbo_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/release_1_3/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=core_reset",
      "+test=tx_patterns",
      "+test=fe_max_delay",
      "+test=apb_core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=loop_gain",
      "+test=apb_reset_traffic",
      "+test=coefficients",
      "+test=fe_delays"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/release_1_3/model/viterbo_rx.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rx_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/viterbo_rx/config.mk",
    "sdc": [
      "constraints/viterbo_rx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_to_phase_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
