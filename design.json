{
  "top": "queich_usbl",
  "files": [
    "rtl/bank_port.v",
    "rtl/beamformer.v",
    "rtl/bearing.v",
    "rtl/capture.v",
    "rtl/clock_gate.v",
    "rtl/cordic.v",
    "rtl/corr_ctrl.v",
    "rtl/corr_lane.v",
    "rtl/crc16.v",
    "rtl/detector.v",
    "rtl/host_if.v",
    "rtl/jtag_tap.v",
    "rtl/lane_select.v",
    "rtl/mbist.v",
    "rtl/peak_unit.v",
    "rtl/qpsk_eq.v",
    "rtl/queich_usbl.v",
    "rtl/replica_port.v",
    "rtl/reset_sync.v",
    "rtl/results_fifo.v",
    "rtl/rotating_bank.v",
    "rtl/serial_mac.v",
    "rtl/sine_table.v",
    "rtl/spi_slave.v",
    "rtl/sram_bank.v",
    "rtl/sram_replica.v",
    "rtl/sync_2ff.v",
    "rtl/tdm_rx.v",
    "rtl/usbl_core.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tdm_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "queich_tb",
    "files": [
      "tb/queich_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 150,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bearing",
      "+test=tdm_reset",
      "+test=resets",
      "+test=search_off",
      "+test=spi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/queich.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_corr_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
