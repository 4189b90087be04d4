{
  "top": "viterbo_rx",
  "files": [
    "build/eco/low_power/rtl/lib/bit_sync.sv",
    "build/eco/low_power/rtl/lib/clock_gate.sv",
    "build/eco/low_power/rtl/lib/reset_sync.sv",
    "build/eco/low_power/rtl/lib/sram_2p_256x32.sv",
    "build/eco/low_power/rtl/pair/dfe_tail.sv",
    "build/eco/low_power/rtl/pair/echo_canceller.sv",
    "build/eco/low_power/rtl/pair/far_echo.sv",
    "build/eco/low_power/rtl/pair/ffe.sv",
    "build/eco/low_power/rtl/pair/next_canceller.sv",
    "build/eco/low_power/rtl/pair/pair_control.sv",
    "build/eco/low_power/rtl/pair/rx_pair.sv",
    "build/eco/low_power/rtl/pair/signal_quality.sv",
    "build/eco/low_power/rtl/pair/viterbi_pair.sv",
    "build/eco/low_power/rtl/top/apb_slave.sv",
    "build/eco/low_power/rtl/top/bus_station.sv",
    "build/eco/low_power/rtl/top/config_bus.sv",
    "build/eco/low_power/rtl/top/delay_line.sv",
    "build/eco/low_power/rtl/top/deskew.sv",
    "build/eco/low_power/rtl/top/register_block.sv",
    "build/eco/low_power/rtl/top/timing_detector.sv",
    "build/eco/low_power/rtl/top/tx_distribution.sv",
    "build/eco/low_power/rtl/top/viterbo_rx.sv"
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
      "build/eco/low_power/tb/test_channel.sv",
      "build/eco/low_power/tb/viterbo_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/low_power/tests/cases"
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
  "model": "build/eco/low_power/model/viterbo_rx.py",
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
