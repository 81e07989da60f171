{
  "top": "mimo_decoder",
  "files": [
    "rtl/mimo_decoder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sine_table.sv",
    "rtl/sequence_generator.sv",
    "rtl/phasor_rotator.sv",
    "rtl/mac_lane.sv",
    "rtl/result_store.sv",
    "rtl/codebook.sv",
    "rtl/control.sv",
    "rtl/frame_control.sv",
    "rtl/corner_turn_writer.sv",
    "rtl/corner_turn_reader.sv",
    "rtl/mimo_decoder.sv"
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
      "build/src/model/mimo_decoder_model_pkg.sv",
      "build/src/tb/mimo_decoder_tb.sv"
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
      "+test=saturated +seed=10",
      "+test=start_settings +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/mimo_decoder_model_pkg.sv",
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
