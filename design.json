{
  "top": "inchworm",
  "files": [
    "rtl/inchworm.v",
    "rtl/inchworm_core.v",
    "rtl/line_rx.v",
    "rtl/line_tx.v",
    "rtl/ring_path.v",
    "rtl/ts_map.v",
    "rtl/squelch_table.v",
    "rtl/switch_ctrl.v",
    "rtl/drop_assembler.v",
    "rtl/fabric_rx.v",
    "rtl/fabric_tx.v",
    "rtl/add_steer.v",
    "rtl/tsi.v",
    "rtl/config_ctrl.v",
    "rtl/reset_ctrl.v",
    "rtl/cdc_fifo.v",
    "rtl/sync_bits.v",
    "rtl/reset_sync.v",
    "rtl/sram_1p_512x32.v",
    "rtl/sram_1p_256x16.v",
    "rtl/sram_2p_512x32.v",
    "rtl/pad_in.v",
    "rtl/pad_out.v",
    "rtl/pad_supply.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "w_rx_clk",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "e_rx_clk",
      "period_ns": 12.8601,
      "target_ns": 12.8601
    },
    {
      "port": "fab_in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "inchworm_tb",
    "files": [
      "tb/inchworm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_line",
      "+test=reset_fabric",
      "+test=stream_stop",
      "+test=swap,protect_both",
      "+test=move,sf_edge",
      "+test=config,reply_overload",
      "+test=cells,move_fed,move_refed",
      "+test=tsi",
      "+test=slip,stall",
      "+test=ready,backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/inchworm_model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drop_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
