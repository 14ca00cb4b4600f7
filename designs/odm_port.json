{
  "top": "odm_port",
  "files": [
    "rtl/odm_pkg.sv",
    "rtl/odm_sync.sv",
    "rtl/odm_framer.sv",
    "rtl/odm_cdc_fifo.sv",
    "rtl/odm_gmp_decoder.sv",
    "rtl/odm_sigma_delta.sv",
    "rtl/odm_compactor_plan.sv",
    "rtl/odm_compactor_network.sv",
    "rtl/odm_compactor_context.sv",
    "rtl/odm_compactor.sv",
    "rtl/odm_word_queue.sv",
    "rtl/odm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.1447,
      "target_ns": 1.1447
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "athenry_odm_tb",
    "files": [
      "rtl/odm_clock_gate.sv",
      "rtl/odm_reset_sync.sv",
      "rtl/odm_line_monitor.sv",
      "rtl/odm_clock_control.sv",
      "rtl/odm_reg_bridge.sv",
      "rtl/odm_registers.sv",
      "rtl/odm_sram_128x64.sv",
      "rtl/odm_buffer.sv",
      "rtl/odm_block_sync.sv",
      "rtl/odm_descrambler.sv",
      "rtl/odm_fill_remove.sv",
      "rtl/odm_client_out.sv",
      "rtl/odm_client_path.sv",
      "rtl/athenry_odm.sv",
      "tb/odm_tb_pkg.sv",
      "tb/athenry_odm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=reset_sweep",
      "+test=line_drop",
      "+test=line_resume",
      "+test=framing",
      "+test=registers",
      "+test=crc",
      "+test=oduflex",
      "+test=alignment"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/specification.rst",
  "model": "model/demapper.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/odm_port/config.mk",
    "sdc": [
      "constraints/odm_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
