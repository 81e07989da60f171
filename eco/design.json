{
  "top": "mimo_decoder",
  "files": [
    "build/eco/src/rtl/mimo_decoder_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/sine_table.sv",
    "build/eco/src/rtl/sequence_generator.sv",
    "build/eco/src/rtl/phasor_rotator.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/result_store.sv",
    "build/eco/src/rtl/codebook.sv",
    "build/eco/src/rtl/control.sv",
    "build/eco/src/rtl/frame_control.sv",
    "build/eco/src/rtl/corner_turn_writer.sv",
    "build/eco/src/rtl/corner_turn_reader.sv",
    "build/eco/src/rtl/mimo_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.81818,
      "target_ns": 1.81818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mimo_decoder_tb",
    "files": [
      "build/eco/src/model/mimo_decoder_model_pkg.sv",
      "build/eco/src/tb/mimo_decoder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=frames +seed=4",
      "+test=codebook +seed=5",
      "+test=meet +seed=9",
      "+test=core_reset +seed=6",
      "+test=ctrl_reset +seed=7",
      "+test=min_reset +seed=8",
      "+test=saturated +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mimo_decoder_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
