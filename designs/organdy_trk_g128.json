{
  "top": "organdy_trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/organdy_trk.sv",
    "rtl/trk_apb.sv",
    "rtl/trk_apb_clk_side.sv",
    "rtl/trk_clamp.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_core.sv",
    "rtl/trk_core_code_loader.sv",
    "rtl/trk_core_counter.sv",
    "rtl/trk_core_estimate.sv",
    "rtl/trk_core_frame_format.sv",
    "rtl/trk_core_gather.sv",
    "rtl/trk_core_pls.sv",
    "rtl/trk_core_refgen.sv",
    "rtl/trk_core_regs.sv",
    "rtl/trk_core_repeater.sv",
    "rtl/trk_core_sample.sv",
    "rtl/trk_core_scheduler.sv",
    "rtl/trk_core_scrambler.sv",
    "rtl/trk_core_sincos.sv",
    "rtl/trk_core_sincos_rom.sv",
    "rtl/trk_core_slip.sv",
    "rtl/trk_norm_lane.sv",
    "rtl/trk_norm_seed.sv",
    "rtl/trk_normalizer.sv",
    "rtl/trk_part.sv",
    "rtl/trk_part_buffer.sv",
    "rtl/trk_part_correlator.sv",
    "rtl/trk_part_energy.sv",
    "rtl/trk_part_lane.sv",
    "rtl/trk_part_smoother.sv",
    "rtl/trk_pwrseq.sv",
    "rtl/trk_reset_mux.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_txpass.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "organdy_trk_tb",
    "files": [
      "tb/organdy_trk_tb_pkg.sv",
      "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
      "tb/organdy_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +verilator+error+limit+100 +period_ns=7.8125",
      "+test=dr1_offset +verilator+error+limit+100 +period_ns=7.8125",
      "+test=dr2_8psk_normal,dr2_32apsk_normal,dr2_short +verilator+error+limit+100 +period_ns=7.8125",
      "+test=dr3_slip +verilator+error+limit+100 +period_ns=7.8125",
      "+test=late,restart +verilator+error+limit+100 +period_ns=7.8125",
      "+test=rst +verilator+error+limit+100 +period_ns=7.8125",
      "+test=power +verilator+error+limit+100 +period_ns=7.8125",
      "+test=wload,strong,whold +verilator+error+limit+100 +period_ns=7.8125",
      "+test=plcode,history +verilator+error+limit+100 +period_ns=7.8125",
      "+test=apb +verilator+error+limit+100 +period_ns=7.8125",
      "+test=resets +verilator+error+limit+100 +period_ns=7.8125",
      "+test=capture_loss,test_mode_reset,whold_edge,whold_resets +verilator+error+limit+100 +period_ns=7.8125"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker.py",
  "macros": [
    "trk_part",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/organdy_trk/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
