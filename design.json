{
  "top": "ide_bridge",
  "files": [
    "rtl/ide_bridge_pkg.sv",
    "rtl/aes_key_expand.sv",
    "rtl/aes_mix_column.sv",
    "rtl/aes_round_lane.sv",
    "rtl/aes_sbox_back.sv",
    "rtl/aes_sbox_front.sv",
    "rtl/clock_gate.sv",
    "rtl/egress_packer.sv",
    "rtl/gf16_inverse.sv",
    "rtl/gf16_multiply.sv",
    "rtl/ghash_core.sv",
    "rtl/ghash_unit.sv",
    "rtl/ide_bridge.sv",
    "rtl/jtag_tap.sv",
    "rtl/key_unit.sv",
    "rtl/keystream_engine.sv",
    "rtl/line_store.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/regfile_64x64_wrap.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_wrap.sv",
    "rtl/sram_64x256_wrap.sv",
    "rtl/store_merger.sv",
    "rtl/stream_sequencer.sv",
    "rtl/sync_cell.sv",
    "rtl/test_unit.sv",
    "rtl/west_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ide_bridge_tb",
    "files": [
      "tb/ide_model_pkg.sv",
      "tb/ide_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_stream",
      "+test=merge",
      "+test=fence",
      "+test=config",
      "+test=backpressure",
      "+test=reset +drops_clear",
      "+test=mbist +tap_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ide_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ide_bridge.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
