{
  "top": "rx_pair",
  "files": [
    "build/eco/signal_quality/rtl/lib/bit_sync.sv",
    "build/eco/signal_quality/rtl/lib/clock_gate.sv",
    "build/eco/signal_quality/rtl/lib/reset_sync.sv",
    "build/eco/signal_quality/rtl/lib/sram_2p_256x32.sv",
    "build/eco/signal_quality/rtl/pair/dfe_tail.sv",
    "build/eco/signal_quality/rtl/pair/echo_canceller.sv",
    "build/eco/signal_quality/rtl/pair/far_echo.sv",
    "build/eco/signal_quality/rtl/pair/ffe.sv",
    "build/eco/signal_quality/rtl/pair/next_canceller.sv",
    "build/eco/signal_quality/rtl/pair/pair_control.sv",
    "build/eco/signal_quality/rtl/pair/rx_pair.sv",
    "build/eco/signal_quality/rtl/pair/signal_quality.sv",
    "build/eco/signal_quality/rtl/pair/viterbi_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "viterbo_rx_tb",
    "files": [
      "build/eco/signal_quality/rtl/top/apb_slave.sv",
      "build/eco/signal_quality/rtl/top/bus_station.sv",
      "build/eco/signal_quality/rtl/top/config_bus.sv",
      "build/eco/signal_quality/rtl/top/delay_line.sv",
      "build/eco/signal_quality/rtl/top/deskew.sv",
      "build/eco/signal_quality/rtl/top/register_block.sv",
      "build/eco/signal_quality/rtl/top/timing_detector.sv",
      "build/eco/signal_quality/rtl/top/tx_distribution.sv",
      "build/eco/signal_quality/rtl/top/viterbo_rx.sv",
      "build/eco/signal_quality/tb/test_channel.sv",
      "build/eco/signal_quality/tb/viterbo_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/signal_quality/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pair_a",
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
  "spec": "doc/datapath.rst",
  "model": "build/eco/signal_quality/model/rx_pair.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rx_pair/config.mk",
    "sdc": [
      "constraints/rx_pair.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
