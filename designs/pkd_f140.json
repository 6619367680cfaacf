{
  "top": "pkd",
  "files": [
    "build/pkd_f140/rtl/pkd_clock_gate.sv",
    "build/pkd_f140/rtl/pkd_reset_sync.sv",
    "build/pkd_f140/rtl/pkd_sram.sv",
    "build/pkd_f140/rtl/pkd_bank.sv",
    "build/pkd_f140/rtl/pkd_write_buffer.sv",
    "build/pkd_f140/rtl/pkd_map_writer.sv",
    "build/pkd_f140/rtl/pkd_coord_ingress.sv",
    "build/pkd_f140/rtl/pkd_gather.sv",
    "build/pkd_f140/rtl/pkd_xbar.sv",
    "build/pkd_f140/rtl/pkd_peak.sv",
    "build/pkd_f140/rtl/pkd_divider.sv",
    "build/pkd_f140/rtl/pkd_table.sv",
    "build/pkd_f140/rtl/pkd_interp.sv",
    "build/pkd_f140/rtl/pkd_result_queue.sv",
    "build/pkd_f140/rtl/pkd_list_bank.sv",
    "build/pkd_f140/rtl/pkd_list.sv",
    "build/pkd_f140/rtl/pkd_chain_in.sv",
    "build/pkd_f140/rtl/pkd_chain_out.sv",
    "build/pkd_f140/rtl/pkd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pkd_tb",
    "files": [
      "tb/pkd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=backpressure",
      "+test=chain_cut",
      "+test=config",
      "+test=notch",
      "+test=equal_keys",
      "+test=frame_switch",
      "+test=random",
      "+test=reset",
      "+test=reset_lower",
      "+test=f140_stages",
      "+test=upstream",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pkd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pkd_f140.sdc"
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
