{
  "top": "nannygai",
  "files": [
    "build/eco1/src/rtl/nannygai.v",
    "build/eco1/src/rtl/ngi_ingest.v",
    "build/eco1/src/rtl/ngi_sched.v",
    "build/eco1/src/rtl/ngi_regs.v",
    "build/eco1/src/rtl/ngi_fetch.v",
    "build/eco1/src/rtl/ngi_lane.v",
    "build/eco1/src/rtl/ngi_gram.v",
    "build/eco1/src/rtl/ngi_gj.v",
    "build/eco1/src/rtl/ngi_gj_engine.v",
    "build/eco1/src/rtl/ngi_gj_divider.v",
    "build/eco1/src/rtl/ngi_gj_rowscale.v",
    "build/eco1/src/rtl/ngi_gj_nibble_lane.v",
    "build/eco1/src/rtl/ngi_gj_csa_tree.v",
    "build/eco1/src/rtl/ngi_gj_renorm.v",
    "build/eco1/src/rtl/ngi_gj_msb.v",
    "build/eco1/src/rtl/ngi_gj_exponent.v",
    "build/eco1/src/rtl/ngi_align.v",
    "build/eco1/src/rtl/ngi_cordic.v",
    "build/eco1/src/rtl/ngi_rotmul.v",
    "build/eco1/src/rtl/ngi_readout.v",
    "build/eco1/src/rtl/ngi_sram.v",
    "build/eco1/src/rtl/ngi_icg.v",
    "build/eco1/src/rtl/ngi_sync.v",
    "build/eco1/src/rtl/ngi_reset_sync.v"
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
      "build/eco1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=quarter +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=idle +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=random +seed=1 +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=random +seed=2 +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=backpressure +seed=7 +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=slotreuse +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=numeric +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=framing +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=regs +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex",
      "+test=resets +seed=3 +random_hex=build/eco1/src/tests/cases/random.hex +corners_hex=build/eco1/src/tests/cases/corners.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/nannygai_model.py",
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
