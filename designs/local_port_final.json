{
  "top": "local_port",
  "files": [
    "build/final/src/rtl/crc16_272.sv",
    "build/final/src/rtl/secded_encode.sv",
    "build/final/src/rtl/secded_decode.sv",
    "build/final/src/rtl/mem_tp_128x64.sv",
    "build/final/src/rtl/mem_sp_256x34.sv",
    "build/final/src/rtl/flit_buffer.sv",
    "build/final/src/rtl/slot_sequencer.sv",
    "build/final/src/rtl/mem_tp_64x64.sv",
    "build/final/src/rtl/local_injection.sv",
    "build/final/src/rtl/config_parser.sv",
    "build/final/src/rtl/ejection_buffer.sv",
    "build/final/src/rtl/local_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "router_tb",
    "files": [
      "build/final/src/rtl/sync_2ff.sv",
      "build/final/src/rtl/reset_sync.sv",
      "build/final/src/rtl/rx_fifo.sv",
      "build/final/src/rtl/link_receive.sv",
      "build/final/src/rtl/link_transmit.sv",
      "build/final/src/rtl/link_port.sv",
      "build/final/src/rtl/crossbar.sv",
      "build/final/src/rtl/slot_counter.sv",
      "build/final/src/rtl/table_write_dist.sv",
      "build/final/src/rtl/status_regs.sv",
      "build/final/src/rtl/router.sv",
      "build/final/src/tb/router_tb_pkg.sv",
      "build/final/src/tb/router_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc16_kat.hex",
      "tests/cases/secded_kat.hex"
    ],
    "seconds": null,
    "instance": "dut.u_local",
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
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/local_port.sdc"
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
