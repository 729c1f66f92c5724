{
  "top": "oriole_qm",
  "files": [
    "build/respin/src/rtl/qm_sync.sv",
    "build/respin/src/rtl/qm_reset_sync.sv",
    "build/respin/src/rtl/qm_clock_gate.sv",
    "build/respin/src/rtl/qm_sram_512x32.sv",
    "build/respin/src/rtl/qm_bank.sv",
    "build/respin/src/rtl/qm_read_mux.sv",
    "build/respin/src/rtl/qm_line_rx.sv",
    "build/respin/src/rtl/qm_line_fifo.sv",
    "build/respin/src/rtl/qm_egress_fifo.sv",
    "build/respin/src/rtl/qm_lan_tx.sv",
    "build/respin/src/rtl/qm_apb_bridge.sv",
    "build/respin/src/rtl/qm_regfile.sv",
    "build/respin/src/rtl/qm_admission.sv",
    "build/respin/src/rtl/qm_free_stack.sv",
    "build/respin/src/rtl/qm_link_table.sv",
    "build/respin/src/rtl/qm_queue_table.sv",
    "build/respin/src/rtl/qm_enqueue.sv",
    "build/respin/src/rtl/qm_dequeue.sv",
    "build/respin/src/rtl/oriole_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "lan_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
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
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lan_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oriole_qm_tb",
    "files": [
      "build/respin/src/tb/qm_ref_model.sv",
      "build/respin/src/tb/oriole_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=stop_restart",
      "+test=resets",
      "+test=drain",
      "+test=pages",
      "+test=errors",
      "+test=registers",
      "+test=review",
      "+test=saturation",
      "+test=apb_reset_access",
      "+test=request_faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/respin/src/tb/qm_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/oriole_qm_func.sdc"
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