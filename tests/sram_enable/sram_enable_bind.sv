// Checker on every SRAM wrapper, with the store captures and the reader takes
bind sram_256x128 sram_enable_check u_sram_enable (
  .root_clk    (fulmar_dae.clk_core),
  .mem_clk     (mem_clk),
  .mem_ce      (mem_ce),
  .mem_we      (mem_we),
  .mem_addr    (mem_addr),
  .bist_sel    (bist_sel),
  .hop_capture ({8{fulmar_dae.u_hop_store.read_pending}} & fulmar_dae.u_hop_store.read_select),
  .hop_take    (fulmar_dae.u_aligner.arrive_rotate[2] | fulmar_dae.u_aligner.arrive_current[2]),
  .cov_capture ({fulmar_dae.u_aperture_store.cov_read_pending & fulmar_dae.u_aperture_store.cov_read_buf,
                 fulmar_dae.u_aperture_store.cov_read_pending & ~fulmar_dae.u_aperture_store.cov_read_buf}),
  .cov_take    (fulmar_dae.u_cov_engine.window_shift),
  .sol_capture ({fulmar_dae.u_aperture_store.sol_read_pending & fulmar_dae.u_aperture_store.sol_read_buf,
                 fulmar_dae.u_aperture_store.sol_read_pending & ~fulmar_dae.u_aperture_store.sol_read_buf}),
  .sol_take    (fulmar_dae.u_pencil_solver.u_paths.u_projector.valid_wait)
);
