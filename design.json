{
  "top": "mcd",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x64.v",
    "rtl/sram_256x16.v",
    "rtl/slot_counter.v",
    "rtl/xbus_pipe.v",
    "rtl/bank_select.v",
    "rtl/data_bank.v",
    "rtl/link_bank.v",
    "rtl/buffer_manager.v",
    "rtl/route_table.v",
    "rtl/rx_writer.v",
    "rtl/descriptor_queue.v",
    "rtl/pacer.v",
    "rtl/transmit_buffer.v",
    "rtl/tx_scheduler.v",
    "rtl/reg_port.v",
    "rtl/mcd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "mcd_tb",
    "files": [
      "tb/mcd_model.sv",
      "tb/mcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_port +seed=7",
      "+test=reset_both +seed=11",
      "+test=stale_link",
      "+test=tx_stall +seed=13",
      "+test=full_queue",
      "+test=drops +seed=17",
      "+test=buffer_full +seed=19",
      "+test=registers_pacing +seed=23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/mcd_func.sdc"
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
