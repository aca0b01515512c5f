{
  "top": "dalry_ssm",
  "files": [
    "rtl/apb_regfile.sv",
    "rtl/beat_collector.sv",
    "rtl/beat_distributor.sv",
    "rtl/calendar_ram.sv",
    "rtl/client_port.sv",
    "rtl/client_state.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_recovery.sv",
    "rtl/config_bridge.sv",
    "rtl/dalry_ssm.sv",
    "rtl/mtn_port.sv",
    "rtl/queue_bank.sv",
    "rtl/reset_control.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rx_extract.sv",
    "rtl/rx_readout.sv",
    "rtl/slice_config.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/ssm_slice.sv",
    "rtl/synchronizer.sv",
    "rtl/timebase.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_scheduler.sv",
    "rtl/tx_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tb_dalry",
    "files": [
      "tb/ssm_model.sv",
      "tb/tb_dalry.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=stamps",
      "+test=ppm",
      "+test=order",
      "+test=apb",
      "+test=stamp_keep +burst_slice=1 +saturated_slice=5",
      "+test=rx_turns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ssm_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "ssm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dalry_ssm/config.mk",
    "sdc": [
      "constraints/dalry_ssm_func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
