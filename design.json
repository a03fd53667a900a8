{
  "top": "nannygai",
  "files": [
    "rtl/nannygai.v",
    "rtl/ngi_ingest.v",
    "rtl/ngi_sched.v",
    "rtl/ngi_regs.v",
    "rtl/ngi_fetch.v",
    "rtl/ngi_lane.v",
    "rtl/ngi_gram.v",
    "rtl/ngi_gj.v",
    "rtl/ngi_gj_engine.v",
    "rtl/ngi_gj_divider.v",
    "rtl/ngi_gj_rowscale.v",
    "rtl/ngi_gj_nibble_lane.v",
    "rtl/ngi_gj_csa_tree.v",
    "rtl/ngi_gj_renorm.v",
    "rtl/ngi_gj_msb.v",
    "rtl/ngi_gj_exponent.v",
    "rtl/ngi_align.v",
    "rtl/ngi_cordic.v",
    "rtl/ngi_rotmul.v",
    "rtl/ngi_readout.v",
    "rtl/ngi_sram.v",
    "rtl/ngi_icg.v",
    "rtl/ngi_sync.v",
    "rtl/ngi_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nannygai_tb",
    "files": [
      "tb/nannygai_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=7",
      "+test=slotreuse",
      "+test=numeric",
      "+test=framing",
      "+test=regs",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nannygai_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nannygai_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subband_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Logic-Reuse Approach to Nibble-based Multiplier Design for Low Power Vector Computing"
    ]
  }
}
