{
  "top": "mecc",
  "files": [
    "rtl/mecc_sync.sv",
    "rtl/mecc_reset_sync.sv",
    "rtl/mecc_sram_64x256.sv",
    "rtl/mecc_sram_256x64.sv",
    "rtl/mecc_gf_mul.sv",
    "rtl/mecc_parity.sv",
    "rtl/mecc_syndrome_beat.sv",
    "rtl/mecc_line_store.sv",
    "rtl/mecc_host_if.sv",
    "rtl/mecc_tracker.sv",
    "rtl/mecc_remap.sv",
    "rtl/mecc_encoder.sv",
    "rtl/mecc_syndrome.sv",
    "rtl/mecc_bm.sv",
    "rtl/mecc_chien.sv",
    "rtl/mecc_regs.sv",
    "rtl/mecc_ring.sv",
    "rtl/mecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mecc_tb",
    "files": [
      "tb/mecc_tb_random.sv",
      "tb/mecc_tb_code.sv",
      "tb/mecc_tb_ring.sv",
      "tb/mecc_tb_commands.sv",
      "tb/mecc_tb_log.sv",
      "tb/mecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=dies",
      "+test=retry",
      "+test=hazards",
      "+test=partial",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=latency",
      "+test=full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mecc_rs.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mecc.sdc"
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
