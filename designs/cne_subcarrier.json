{
  "top": "cne_subcarrier",
  "files": [
    "rtl/common/cne_pkg.sv",
    "rtl/common/cne_clock_gate.sv",
    "rtl/common/cne_sram_128x64.sv",
    "rtl/common/cne_sram_256x128.sv",
    "rtl/common/cne_sync.sv",
    "rtl/partition/cne_block_reader.sv",
    "rtl/partition/cne_butterfly.sv",
    "rtl/partition/cne_capture.sv",
    "rtl/partition/cne_cross_update.sv",
    "rtl/partition/cne_fft_engine.sv",
    "rtl/partition/cne_last_stage.sv",
    "rtl/partition/cne_noise_update.sv",
    "rtl/partition/cne_pair_reorder.sv",
    "rtl/partition/cne_regs.sv",
    "rtl/partition/cne_sequencer.sv",
    "rtl/partition/cne_spectra.sv",
    "rtl/partition/cne_spectra_terms.sv",
    "rtl/partition/cne_subcarrier.sv",
    "rtl/partition/cne_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cne_subcarrier_tb",
    "files": [
      "build/stepping_a/model/cne_model_pkg.sv",
      "build/stepping_a/tb/cne_subcarrier_tb.sv"
    ],
    "inc": [
      "build/stepping_a/tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=2",
      "+test=window +seed=3",
      "+test=stall +seed=4",
      "+test=framing +seed=5",
      "+test=large +seed=6",
      "+test=reset +seed=7 +cut=93",
      "+test=exponent +seed=8",
      "+test=levels +seed=9",
      "+test=gaps +seed=10",
      "+test=latency +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cne_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cne_subcarrier.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
