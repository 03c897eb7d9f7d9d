{
  "top": "router",
  "files": [
    "rtl/crc16_272.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/mem_tp_128x64.sv",
    "rtl/mem_sp_256x34.sv",
    "rtl/flit_buffer.sv",
    "rtl/slot_sequencer.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/link_receive.sv",
    "rtl/link_transmit.sv",
    "rtl/link_port.sv",
    "rtl/mem_tp_64x64.sv",
    "rtl/local_injection.sv",
    "rtl/config_parser.sv",
    "rtl/ejection_buffer.sv",
    "rtl/local_port.sv",
    "rtl/crossbar.sv",
    "rtl/slot_counter.sv",
    "rtl/table_write_dist.sv",
    "rtl/status_regs.sv",
    "rtl/router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lnk0_rx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lnk1_rx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lnk2_rx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lnk3_rx_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "router_tb",
    "files": [
      "tb/router_tb_pkg.sv",
      "tb/router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16_kat.hex",
      "tests/cases/secded_kat.hex"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=phase_sweep",
      "+test=align_error",
      "+test=reload",
      "+test=config",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_min",
      "+test=errors",
      "+test=injection",
      "+test=drain",
      "+test=random +seed=1"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "link_port",
    "local_port",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/router.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
