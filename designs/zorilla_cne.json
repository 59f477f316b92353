{
  "top": "zorilla_cne",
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
    "rtl/partition/cne_twiddle_rom.sv",
    "rtl/top/cne_async_fifo.sv",
    "rtl/top/cne_cfg_decode.sv",
    "rtl/top/cne_cfg_pipe.sv",
    "rtl/top/cne_gather.sv",
    "rtl/top/cne_ir_scale.sv",
    "rtl/top/cne_mon_rx.sv",
    "rtl/top/cne_mon_tx.sv",
    "rtl/top/cne_recip.sv",
    "rtl/top/cne_res_buffer.sv",
    "rtl/top/cne_reset_ctrl.sv",
    "rtl/top/cne_scale_mult.sv",
    "rtl/top/cne_status_pipe.sv",
    "rtl/top/cne_tap_pipe.sv",
    "rtl/top/zorilla_cne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mon",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zorilla_cne_tb",
    "files": [
      "build/stepping_a/model/cne_model_pkg.sv",
      "build/stepping_a/tb/zorilla_cne_tb.sv"
    ],
    "inc": [
      "build/stepping_a/tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_dsp +seed=2",
      "+test=reset_mon +seed=3",
      "+test=reset_sweep +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config +seed=6",
      "+test=windows +seed=7 +mon_skew=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cne_model_pkg.sv",
  "macros": [
    {
      "name": "cne_subcarrier",
      "level": "hardened partition",
      "rtl": "rtl/partition/cne_subcarrier.sv"
    },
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
      "constraints/zorilla_cne.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_mon_n",
      "active": "low",
      "sync": false
    }
  ]
}
