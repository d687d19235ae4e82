{
  "top": "mecc",
  "files": [
    "build/eco/rtl/mecc_sync.sv",
    "build/eco/rtl/mecc_reset_sync.sv",
    "build/eco/rtl/mecc_sram_64x256.sv",
    "build/eco/rtl/mecc_sram_256x64.sv",
    "build/eco/rtl/mecc_gf_mul.sv",
    "build/eco/rtl/mecc_parity.sv",
    "build/eco/rtl/mecc_syndrome_beat.sv",
    "build/eco/rtl/mecc_line_store.sv",
    "build/eco/rtl/mecc_host_if.sv",
    "build/eco/rtl/mecc_tracker.sv",
    "build/eco/rtl/mecc_remap.sv",
    "build/eco/rtl/mecc_encoder.sv",
    "build/eco/rtl/mecc_syndrome.sv",
    "build/eco/rtl/mecc_bm.sv",
    "build/eco/rtl/mecc_chien.sv",
    "build/eco/rtl/mecc_regs.sv",
    "build/eco/rtl/mecc_ring.sv",
    "build/eco/rtl/mecc.sv"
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
      "build/eco/tb/mecc_tb_random.sv",
      "build/eco/tb/mecc_tb_code.sv",
      "build/eco/tb/mecc_tb_ring.sv",
      "build/eco/tb/mecc_tb_commands.sv",
      "build/eco/tb/mecc_tb_log.sv",
      "build/eco/tb/mecc_tb.sv"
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
      "+test=full,reserve"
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
