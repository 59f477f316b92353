{
  "top": "zorilla_cne",
  "files": [
    "build/stepping_c/rtl/common/cne_pkg.sv",
    "build/stepping_c/rtl/common/cne_clock_gate.sv",
    "build/stepping_c/rtl/common/cne_sram_128x64.sv",
    "build/stepping_c/rtl/common/cne_sram_256x128.sv",
    "build/stepping_c/rtl/common/cne_sync.sv",
    "build/stepping_c/rtl/partition/cne_block_reader.sv",
    "build/stepping_c/rtl/partition/cne_butterfly.sv",
    "build/stepping_c/rtl/partition/cne_capture.sv",
    "build/stepping_c/rtl/partition/cne_cross_update.sv",
    "build/stepping_c/rtl/partition/cne_fft_engine.sv",
    "build/stepping_c/rtl/partition/cne_last_stage.sv",
    "build/stepping_c/rtl/partition/cne_noise_update.sv",
    "build/stepping_c/rtl/partition/cne_pair_reorder.sv",
    "build/stepping_c/rtl/partition/cne_regs.sv",
    "build/stepping_c/rtl/partition/cne_sequencer.sv",
    "build/stepping_c/rtl/partition/cne_spectra.sv",
    "build/stepping_c/rtl/partition/cne_spectra_terms.sv",
    "build/stepping_c/rtl/partition/cne_subcarrier.sv",
    "build/stepping_c/rtl/partition/cne_twiddle_rom.sv",
    "build/stepping_c/rtl/top/cne_async_fifo.sv",
    "build/stepping_c/rtl/top/cne_cfg_decode.sv",
    "build/stepping_c/rtl/top/cne_cfg_pipe.sv",
    "build/stepping_c/rtl/top/cne_gather.sv",
    "build/stepping_c/rtl/top/cne_ir_scale.sv",
    "build/stepping_c/rtl/top/cne_mon_rx.sv",
    "build/stepping_c/rtl/top/cne_mon_tx.sv",
    "build/stepping_c/rtl/top/cne_recip.sv",
    "build/stepping_c/rtl/top/cne_res_buffer.sv",
    "build/stepping_c/rtl/top/cne_reset_ctrl.sv",
    "build/stepping_c/rtl/top/cne_scale_mult.sv",
    "build/stepping_c/rtl/top/cne_status_pipe.sv",
    "build/stepping_c/rtl/top/cne_tap_pipe.sv",
    "build/stepping_c/rtl/top/zorilla_cne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/stepping_b/model/cne_model_pkg.sv",
      "build/stepping_b/tb/zorilla_cne_tb.sv"
    ],
    "inc": [
      "build/stepping_b/tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1 +mon_skew=101",
      "+test=reset_dsp +seed=2 +mon_skew=101",
      "+test=reset_mon +seed=3 +mon_skew=101",
      "+test=reset_sweep +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +mon_skew=101",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +mon_skew=101",
      "+test=config +seed=6 +mon_skew=101",
      "+test=windows +seed=7 +mon_skew=107",
      "+test=overflow +seed=8 +ram_load=u_sc5.u_bank_xn,u_sc5.u_bank_yn +ram_load_word=fffc0000fffc0000 +mon_skew=101"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/stepping_b/model/cne_model_pkg.sv",
  "macros": [
    {
      "name": "cne_subcarrier",
      "level": "hardened partition",
      "rtl": "build/stepping_c/rtl/partition/cne_subcarrier.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "build/stepping_b/tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/stepping_b/tb/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zorilla_cne_c.func.sdc"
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
