{
  "top": "athenry_odm",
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
    "rtl/odm_port.sv",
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
    "rtl/athenry_odm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.1447,
      "target_ns": 1.1447
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.1447,
      "target_ns": 1.1447
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.1447,
      "target_ns": 1.1447
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.1447,
      "target_ns": 1.1447
    },
    {
      "port": "reg_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "athenry_odm_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demapper.py",
  "macros": [
    "fakeregfile_128x64",
    "odm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/athenry_odm/config.mk",
    "sdc": [
      "constraints/athenry_odm.func.sdc"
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
