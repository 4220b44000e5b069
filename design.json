{
  "top": "cuckoo_dpc",
  "files": [
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_sram_512x32.sv",
    "rtl/dpc_sram_1024x8.sv",
    "rtl/dpc_prefetch_fifo.sv",
    "rtl/dpc_head_compare.sv",
    "rtl/dpc_input.sv",
    "rtl/dpc_merge.sv",
    "rtl/dpc_linestore.sv",
    "rtl/dpc_window.sv",
    "rtl/dpc_rank.sv",
    "rtl/dpc_detect.sv",
    "rtl/dpc_correct.sv",
    "rtl/dpc_lane.sv",
    "rtl/dpc_confirm.sv",
    "rtl/dpc_output.sv",
    "rtl/dpc_frame.sv",
    "rtl/dpc_regs.sv",
    "rtl/cuckoo_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 12.35,
      "target_ns": 12.35
    },
    {
      "port": "apb_clk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "prst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuckoo_dpc_tb",
    "files": [
      "model/dpc_model.sv",
      "tb/cuckoo_dpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=limits_map",
      "+test=limits_table",
      "+test=borders",
      "+test=config",
      "+test=resets",
      "+test=reset_sweep",
      "+test=frame_end",
      "+test=gap",
      "+test=insert",
      "+test=idle_frame_end",
      "+test=tail_missed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
