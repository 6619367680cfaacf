{
  "top": "pkd_pair",
  "files": [
    "rtl/pkd_clock_gate.sv",
    "rtl/pkd_reset_sync.sv",
    "rtl/pkd_sram.sv",
    "rtl/pkd_bank.sv",
    "rtl/pkd_write_buffer.sv",
    "rtl/pkd_map_writer.sv",
    "rtl/pkd_coord_ingress.sv",
    "rtl/pkd_gather.sv",
    "rtl/pkd_xbar.sv",
    "rtl/pkd_peak.sv",
    "rtl/pkd_divider.sv",
    "rtl/pkd_table.sv",
    "rtl/pkd_interp.sv",
    "rtl/pkd_result_queue.sv",
    "rtl/pkd_list_bank.sv",
    "rtl/pkd_list.sv",
    "rtl/pkd_chain_in.sv",
    "rtl/pkd_chain_out.sv",
    "rtl/pkd.sv",
    "rtl/pkd_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pkd_pair_tb",
    "files": [
      "tb/pkd_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair_workload",
      "+test=pair_reset_lower",
      "+test=pair_reset_upper",
      "+test=pair_random",
      "+test=pair_upstream"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pkd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "pkd"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pkd_pair.sdc"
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
