{
  "top": "rx_pair",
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
    "build/eco/low_power/rtl/pair/viterbi_pair.sv"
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
      "build/eco/low_power/rtl/top/apb_slave.sv",
      "build/eco/low_power/rtl/top/bus_station.sv",
      "build/eco/low_power/rtl/top/config_bus.sv",
      "build/eco/low_power/rtl/top/delay_line.sv",
      "build/eco/low_power/rtl/top/deskew.sv",
      "build/eco/low_power/rtl/top/register_block.sv",
      "build/eco/low_power/rtl/top/timing_detector.sv",
      "build/eco/low_power/rtl/top/tx_distribution.sv",
      "build/eco/low_power/rtl/top/viterbo_rx.sv",
      "build/eco/low_power/tb/test_channel.sv",
      "build/eco/low_power/tb/viterbo_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/low_power/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pair_b",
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
  "model": "build/eco/low_power/model/rx_pair.py",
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
