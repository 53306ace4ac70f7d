{
  "top": "tcam_slice",
  "files": [
    "rtl/common/tcam_clock_gate.sv",
    "rtl/common/tcam_sram_clock_gate.sv",
    "rtl/common/tcam_sync2.sv",
    "rtl/common/tcam_reset_sync.sv",
    "rtl/common/tcam_sram_bpt.sv",
    "rtl/common/tcam_sram_apt.sv",
    "rtl/common/tcam_sram_action.sv",
    "rtl/bank/tcam_bank_subword.sv",
    "rtl/bank/tcam_bank_channel.sv",
    "rtl/bank/tcam_bank_ingress.sv",
    "rtl/bank/tcam_bank_control.sv",
    "rtl/bank/tcam_bank_match.sv",
    "rtl/bank/tcam_bank_encoder.sv",
    "rtl/bank/tcam_bank_readback.sv",
    "rtl/bank/tcam_bank.sv",
    "rtl/top/tcam_secded_encode.sv",
    "rtl/top/tcam_secded_decode.sv",
    "rtl/top/tcam_reset_control.sv",
    "rtl/top/tcam_key_port.sv",
    "rtl/top/tcam_broadcast.sv",
    "rtl/top/tcam_spine_line.sv",
    "rtl/top/tcam_merge.sv",
    "rtl/top/tcam_action_table.sv",
    "rtl/top/tcam_result.sv",
    "rtl/top/tcam_error_log.sv",
    "rtl/top/tcam_apb_regs.sv",
    "rtl/top/tcam_command_core.sv",
    "rtl/top/tcam_header_stations.sv",
    "rtl/top/tcam_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.76923,
      "target_ns": 0.76923
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcam_tb",
    "files": [
      "tb/tcam_model_pkg.sv",
      "tb/tcam_stimulus_pkg.sv",
      "tb/tcam_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=subwords",
      "+test=ordering",
      "+test=priority",
      "+test=ecc",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=error_log"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcam_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram_32x46",
    "tcam_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcam_slice/setup.tcl",
    "sdc": [
      "constraints/tcam_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
