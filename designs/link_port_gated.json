{
  "top": "link_port",
  "files": [
    "build/gated/src/rtl/clock_gate.sv",
    "build/gated/src/rtl/crc16_272.sv",
    "build/gated/src/rtl/secded_encode.sv",
    "build/gated/src/rtl/secded_decode.sv",
    "build/gated/src/rtl/mem_tp_128x64.sv",
    "build/gated/src/rtl/mem_sp_256x34.sv",
    "build/gated/src/rtl/flit_buffer.sv",
    "build/gated/src/rtl/slot_sequencer.sv",
    "build/gated/src/rtl/sync_2ff.sv",
    "build/gated/src/rtl/reset_sync.sv",
    "build/gated/src/rtl/rx_fifo.sv",
    "build/gated/src/rtl/link_receive.sv",
    "build/gated/src/rtl/link_transmit.sv",
    "build/gated/src/rtl/link_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "router_tb",
    "files": [
      "build/gated/src/rtl/mem_tp_64x64.sv",
      "build/gated/src/rtl/local_injection.sv",
      "build/gated/src/rtl/config_parser.sv",
      "build/gated/src/rtl/ejection_buffer.sv",
      "build/gated/src/rtl/local_port.sv",
      "build/gated/src/rtl/crossbar.sv",
      "build/gated/src/rtl/slot_counter.sv",
      "build/gated/src/rtl/table_write_dist.sv",
      "build/gated/src/rtl/status_regs.sv",
      "build/gated/src/rtl/router.sv",
      "build/gated/src/tb/router_tb_pkg.sv",
      "build/gated/src/tb/router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16_kat.hex",
      "tests/cases/secded_kat.hex"
    ],
    "seconds": null,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=phase_sweep",
      "+test=align_error",
      "+test=reload,config",
      "+test=reset_core,reset_min",
      "+test=reset_rx",
      "+test=errors",
      "+test=injection,drain",
      "+test=random +seed=1",
      "+test=bypass,bypass_crc,bypass_ecc",
      "+test=bypass_local,bypass_drain",
      "+test=bypass_reset,bypass_config"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/link_port.sdc"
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
