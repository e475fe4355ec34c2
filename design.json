{
  "top": "fulmar_dae",
  "files": [
    "rtl/aligner.sv",
    "rtl/aligner_correlator.sv",
    "rtl/aperture_store.sv",
    "rtl/bypass_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_pipeline.sv",
    "rtl/cordic_prerotate.sv",
    "rtl/cordic_stage.sv",
    "rtl/cov_accumulate.sv",
    "rtl/cov_bank.sv",
    "rtl/cov_booth.sv",
    "rtl/cov_control.sv",
    "rtl/cov_engine.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_product.sv",
    "rtl/cov_window.sv",
    "rtl/hop_ingest.sv",
    "rtl/hop_store.sv",
    "rtl/jacobi_angle.sv",
    "rtl/jacobi_core.sv",
    "rtl/jacobi_matrix.sv",
    "rtl/jacobi_rotator.sv",
    "rtl/jacobi_scale.sv",
    "rtl/jacobi_vectors.sv",
    "rtl/jacobi_writeback.sv",
    "rtl/mbist.sv",
    "rtl/path_constants.sv",
    "rtl/path_cordic.sv",
    "rtl/path_estimator.sv",
    "rtl/path_mac.sv",
    "rtl/path_product.sv",
    "rtl/path_projector.sv",
    "rtl/path_reciprocal.sv",
    "rtl/path_reciprocal_table.sv",
    "rtl/path_regfile.sv",
    "rtl/path_rotator.sv",
    "rtl/path_sequencer.sv",
    "rtl/pencil_solver.sv",
    "rtl/reg_block.sv",
    "rtl/reg_core_port.sv",
    "rtl/reset_sync.sv",
    "rtl/result_tx.sv",
    "rtl/solver_load.sv",
    "rtl/solver_select.sv",
    "rtl/sram_256x128.sv",
    "rtl/stitcher.sv",
    "rtl/sync_bit.sv",
    "rtl/fulmar_dae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_byp",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_byp_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fulmar_tb",
    "files": [
      "tb/fulmar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ingest",
      "+test=backpressure",
      "+test=stalls",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bypass",
      "+test=bist",
      "+test=bist +sram_stuck=u_aperture_store",
      "+test=bist +sram_stuck=g_hop[7]"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fulmar.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "fix_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of Autocorrelation and CORDIC Algorithm for OFDM Based WLAN",
      "CORDIC time and frequency offset estimation for OFDM"
    ]
  }
}