{
  "top": "hfe",
  "files": [
    "rtl/hfe_pkg.sv",
    "rtl/hfe_sync.sv",
    "rtl/hfe_reset_sync.sv",
    "rtl/hfe_clock_gate.sv",
    "rtl/hfe_sram_256x128.sv",
    "rtl/hfe_sram_256x64.sv",
    "rtl/hfe_sram_64x256.sv",
    "rtl/hfe_ring_node.sv",
    "rtl/hfe_ring_cdc.sv",
    "rtl/hfe_ingress.sv",
    "rtl/hfe_aligner.sv",
    "rtl/hfe_ctx_bank.sv",
    "rtl/hfe_ctx_ctrl.sv",
    "rtl/hfe_merge.sv",
    "rtl/hfe_header.sv",
    "rtl/hfe_desc.sv",
    "rtl/hfe_lane.sv",
    "rtl/hfe_egress.sv",
    "rtl/hfe_tmpl_ctrl.sv",
    "rtl/hfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "hfe_tb",
    "files": [
      "tb/hfe_ref_pkg.sv",
      "tb/hfe_stim_pkg.sv",
      "tb/hfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_bank +seed=2",
      "+test=gaps +seed=3",
      "+test=passes +seed=4",
      "+test=backpressure +seed=5",
      "+test=ctxinit +seed=6",
      "+test=ring +seed=7",
      "+test=handshake +kinds=0 +seed=8",
      "+test=handshake +kinds=12 +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=11",
      "+test=full_beats +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hfe_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hfe_func.sdc"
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