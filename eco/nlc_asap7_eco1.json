{
  "top": "megrez_nlc",
  "files": [
    "build/eco1/src/rtl/nlc_clock_gate.sv",
    "build/eco1/src/rtl/nlc_sync.sv",
    "build/eco1/src/rtl/nlc_reset_sync.sv",
    "build/eco1/src/rtl/nlc_sym_fir.sv",
    "build/eco1/src/rtl/nlc_basis_gen.sv",
    "build/eco1/src/rtl/nlc_raw_path.sv",
    "build/eco1/src/rtl/nlc_config_core.sv",
    "build/eco1/src/rtl/nlc_frame_ctrl.sv",
    "build/eco1/src/rtl/nlc_correlator.sv",
    "build/eco1/src/rtl/nlc_band_power.sv",
    "build/eco1/src/rtl/nlc_coef_update.sv",
    "build/eco1/src/rtl/nlc_core.sv",
    "build/eco1/src/rtl/nlc_ring.sv",
    "build/eco1/src/rtl/megrez_nlc.sv"
  ],
  "inc": [],
  "defines": {
    "NLC_TERMS": 7
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "megrez_nlc_tb",
    "files": [
      "build/eco1/src/tb/megrez_nlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/k7"
    ],
    "defines": {
      "NLC_RING_PERIOD_NS": 10.0,
      "NLC_CASES": "\"build/eco1/src/tests/cases\""
    },
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=stream",
      "+test=config",
      "+test=limits",
      "+test=terms",
      "+test=reset_mid",
      "+test=reset_slow",
      "+test=reset_min",
      "+test=handshake",
      "+test=handshake_slow",
      "+test=handshake_ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/nlc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/config.mk",
    "sdc": [
      "constraints/nlc_asap7_func.sdc"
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
