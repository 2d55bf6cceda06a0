{
  "top": "praxidike_smg",
  "files": [
    "rtl/praxidike_sync.sv",
    "rtl/praxidike_reset_sync.sv",
    "rtl/praxidike_clock_gate.sv",
    "rtl/praxidike_mem_512x32.sv",
    "rtl/praxidike_mem_256x32.sv",
    "rtl/praxidike_ring.sv",
    "rtl/praxidike_regs.sv",
    "rtl/praxidike_input.sv",
    "rtl/praxidike_seq.sv",
    "rtl/praxidike_conv.sv",
    "rtl/praxidike_stager.sv",
    "rtl/praxidike_lane.sv",
    "rtl/praxidike_band.sv",
    "rtl/praxidike_bfp.sv",
    "rtl/praxidike_smg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "praxidike_smg_tb",
    "files": [
      "tb/praxidike_smg_tb_pkg.sv",
      "tb/praxidike_smg_tb_protocol.sv",
      "tb/praxidike_smg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=users",
      "+test=exponent",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_both +seed=2",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/praxidike_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
