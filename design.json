{
  "top": "lorca_llr",
  "files": [
    "rtl/lorca_crc_pkg.sv",
    "rtl/lorca_sync.sv",
    "rtl/lorca_reset_sync.sv",
    "rtl/lorca_clock_gate.sv",
    "rtl/lorca_clock_mux.sv",
    "rtl/lorca_scan_tie.sv",
    "rtl/lorca_sram_2p_256x16.sv",
    "rtl/lorca_sram_2p_256x32.sv",
    "rtl/lorca_rotate.sv",
    "rtl/lorca_lzd.sv",
    "rtl/lorca_clock_reset.sv",
    "rtl/lorca_config_sync.sv",
    "rtl/lorca_port_rx.sv",
    "rtl/lorca_framer.sv",
    "rtl/lorca_replay_buffer.sv",
    "rtl/lorca_retx_ctrl.sv",
    "rtl/lorca_ack_rx.sv",
    "rtl/lorca_link_tx.sv",
    "rtl/lorca_spi_regs.sv",
    "rtl/lorca_core.sv",
    "rtl/lorca_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fe",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lorca_tb",
    "files": [
      "model/lorca_ref_pkg.sv",
      "tb/lorca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets_mid_traffic +seed=2",
      "+test=resets_minimum +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=crc_and_framing +seed=4",
      "+test=loss_and_timeout +seed=5",
      "+test=window_full +seed=6",
      "+test=stale_acks +seed=7",
      "+test=nack_latency +seed=8",
      "+test=spi_registers +seed=9",
      "+test=xoff_limits +seed=10",
      "+test=collisions +seed=11",
      "+test=random_mix +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lorca_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lorca_llr_common.sdc",
      "constraints/lorca_llr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
