{
  "top": "nannygai",
  "files": [
    "build/nannygai_lp/src/rtl/nannygai.v",
    "build/nannygai_lp/src/rtl/ngi_ingest.v",
    "build/nannygai_lp/src/rtl/ngi_sched.v",
    "build/nannygai_lp/src/rtl/ngi_regs.v",
    "build/nannygai_lp/src/rtl/ngi_fetch.v",
    "build/nannygai_lp/src/rtl/ngi_lane.v",
    "build/nannygai_lp/src/rtl/ngi_gram.v",
    "build/nannygai_lp/src/rtl/ngi_gj.v",
    "build/nannygai_lp/src/rtl/ngi_gj_engine.v",
    "build/nannygai_lp/src/rtl/ngi_gj_divider.v",
    "build/nannygai_lp/src/rtl/ngi_gj_rowscale.v",
    "build/nannygai_lp/src/rtl/ngi_gj_nibble_lane.v",
    "build/nannygai_lp/src/rtl/ngi_gj_csa_tree.v",
    "build/nannygai_lp/src/rtl/ngi_gj_renorm.v",
    "build/nannygai_lp/src/rtl/ngi_gj_msb.v",
    "build/nannygai_lp/src/rtl/ngi_gj_exponent.v",
    "build/nannygai_lp/src/rtl/ngi_align.v",
    "build/nannygai_lp/src/rtl/ngi_cordic.v",
    "build/nannygai_lp/src/rtl/ngi_rotmul.v",
    "build/nannygai_lp/src/rtl/ngi_readout.v",
    "build/nannygai_lp/src/rtl/ngi_sram.v",
    "build/nannygai_lp/src/rtl/ngi_icg.v",
    "build/nannygai_lp/src/rtl/ngi_sync.v",
    "build/nannygai_lp/src/rtl/ngi_reset_sync.v"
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
      "build/nannygai_lp/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=quarter +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=idle +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=random +seed=1 +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=random +seed=2 +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=backpressure +seed=7 +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=slotreuse +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=numeric +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=framing +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=regs +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex",
      "+test=resets +seed=3 +random_hex=build/nannygai_lp/src/tests/cases/random.hex +corners_hex=build/nannygai_lp/src/tests/cases/corners.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/nannygai_lp/src/model/nannygai_model.py",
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
