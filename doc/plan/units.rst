Unit interfaces
~~~~~~~~~~~~~~~

Every ``clk_core`` unit takes the root clock ``clk``, the registered
synchronous reset ``rst`` (active high) and ``test_se`` (``scan_en``, which
opens every clock gate during shift). Each unit holds its own unit-level
clock gate (``clock_gate``), enabled while the unit has work or is in reset.
The few flops that decide the enable stay on the root clock.

A read port of an SRAM store returns registered data two cycles after the
request: the request is registered into the macro at the end of cycle c, the
macro output is selected and captured at the end of cycle c+1, and the data
is valid in cycle c+2.

Set descriptor (40 bits), captured at admission and carried with the set:

========= =====================================================
bits      field
========= =====================================================
15:0      sequence number
16        cov_enable
17        solve_enable
19:18     max_paths - 1
22:20     sweeps - 1
38:23     threshold
39        index error seen in the set
========= =====================================================

.. code-block:: systemverilog

   module hop_ingest (
     input  logic         clk, rst, test_se,
     input  logic         hop_valid,
     output logic         hop_ready,
     input  logic [111:0] hop_data,
     input  logic         cfg_loaded,       // configuration loaded since core reset
     input  logic [39:0]  cfg_desc,         // configuration fields; seq and error bits zero
     output logic         hw_en,            // hop SRAM write port
     output logic [2:0]   hw_sel,
     output logic [7:0]   hw_addr,
     output logic [127:0] hw_data,
     output logic [7:0]   hop_full,         // hop SRAM k holds a complete, unreleased hop
     input  logic         hop_release,      // aligner has finished with a hop SRAM
     input  logic [2:0]   hop_release_sel,
     input  logic [1:0]   buf_free,         // aperture buffers released
     input  logic         cov_pending,      // an admitted set has not started covariance
     input  logic [15:0]  cov_remaining,    // covariance cycles left, saturating
     output logic         set_admit,        // pulse with the first tone of a set
     output logic         set_buf,          // aperture buffer of the admitted set
     output logic [39:0]  set_desc,         // its descriptor
     output logic         set_index_error,  // pulse: index error in the set being ingested
     output logic         ingest_buf        // aperture buffer of the set being ingested
   );

   module hop_store (
     input  logic         clk, rst, test_se,
     input  logic         hw_en, input logic [2:0] hw_sel, input logic [7:0] hw_addr,
     input  logic [127:0] hw_data,
     input  logic         hr_en, input logic [2:0] hr_sel, input logic [7:0] hr_addr,
     output logic [127:0] hr_data,          // valid two cycles after hr_en
     input  logic         bist_sel,         // mbist_en
     input  logic [7:0]   bist_ce,
     input  logic         bist_we, input logic [7:0] bist_addr,
     input  logic [1:0]   bist_pattern, input logic bist_check,
     output logic [7:0]   bist_mismatch
   );

   module aligner (
     input  logic         clk, rst, test_se,
     input  logic [7:0]   hop_full,
     output logic         hop_release, output logic [2:0] hop_release_sel,
     output logic         hr_en, output logic [2:0] hr_sel, output logic [7:0] hr_addr,
     input  logic [127:0] hr_data,
     output logic         aln_valid,        // one aligned tone
     output logic [2:0]   aln_hop,
     output logic [7:0]   aln_tone,
     output logic [127:0] aln_data
   );

   module stitcher (
     input  logic         clk, rst, test_se,
     input  logic         aln_valid, input logic [2:0] aln_hop, input logic [7:0] aln_tone,
     input  logic [127:0] aln_data,
     output logic         aw_en, output logic [7:0] aw_addr, output logic [127:0] aw_data,
     output logic         stitch_done       // pulse after the set's last point is written
   );

   module aperture_store (
     input  logic         clk, rst, test_se,
     input  logic         set_admit, input logic set_buf, input logic [39:0] set_desc,
     input  logic         set_index_error, input logic ingest_buf,
     output logic [1:0]   buf_free,
     output logic         cov_pending,
     input  logic         aw_en, input logic [7:0] aw_addr, input logic [127:0] aw_data,
     input  logic         stitch_done,
     output logic         cov_ready,        // a stitched set waits for covariance
     output logic [39:0]  cov_desc,         // its descriptor
     input  logic         cov_start,        // covariance takes it
     input  logic         cr_en, input logic [7:0] cr_addr,
     output logic [127:0] cr_data,
     input  logic         sr_en, input logic [7:0] sr_addr,
     output logic [127:0] sr_data,
     input  logic         sol_release,      // solver is done with its set's buffer
     input  logic         bist_sel,
     input  logic [1:0]   bist_ce,
     input  logic         bist_we, input logic [7:0] bist_addr,
     input  logic [1:0]   bist_pattern, input logic bist_check,
     output logic [1:0]   bist_mismatch
   );

   module cov_engine #(parameter int LANES = 2) (
     input  logic         clk, rst, test_se,
     input  logic         cov_ready, input logic [39:0] cov_desc,
     output logic         cov_start,
     output logic         cr_en, output logic [7:0] cr_addr,
     input  logic [127:0] cr_data,
     output logic [15:0]  cov_remaining,
     output logic         cv_valid,         // finished covariance waits for the solver
     output logic [39:0]  cv_desc,
     input  logic [5:0]   cv_index,         // entry number e
     output logic [87:0]  cv_data,          // next cycle: [43:0] real, [87:44] imaginary
     input  logic         cv_load_done      // solver has copied it
   );

   module pencil_solver (
     input  logic         clk, rst, test_se,
     input  logic         cv_valid, input logic [39:0] cv_desc,
     output logic [5:0]   cv_index, input logic [87:0] cv_data,
     output logic         cv_load_done,
     output logic         sr_en, output logic [7:0] sr_addr,
     input  logic [127:0] sr_data,
     output logic         sol_release,
     output logic         tx_push, output logic [63:0] tx_word,
     input  logic [3:0]   tx_free,
     output logic         busy
   );

   module result_tx (
     input  logic         clk, rst, test_se,
     input  logic         tx_push, input logic [63:0] tx_word,
     output logic [3:0]   tx_free,
     output logic         res_valid, input logic res_ready,
     output logic [63:0]  res_data,
     output logic         set_sent          // pulse when a header word leaves
   );

   module mbist (
     input  logic         clk, rst, test_se,
     input  logic         mbist_en,
     output logic [9:0]   bist_ce,          // 7:0 hop SRAMs, 9:8 aperture SRAMs
     output logic         bist_we, output logic [7:0] bist_addr,
     output logic [1:0]   bist_pattern, output logic bist_check,
     input  logic [9:0]   bist_mismatch,
     output logic         mbist_done, mbist_fail
   );

   module bypass_pipe (
     input  logic         clk, rst, test_se,          // clk_byp domain
     input  logic         byp_in_valid, input logic [575:0] byp_in_data,
     output logic         byp_out_valid, output logic [575:0] byp_out_data
   );


Inside ``pencil_solver`` the delay and angle step is its own module:

.. code-block:: systemverilog

   module path_estimator (
     input  logic         clk, rst, test_se,
     input  logic         start,            // pulse: signal eigenvectors ready
     input  logic [2:0]   num_paths,        // L, 1 to 4
     output logic [1:0]   ev_col,           // eigenvector read: signal rank, strongest first
     output logic [2:0]   ev_row,
     input  logic [35:0]  ev_data,          // next cycle: [17:0] real, [35:18] imaginary, 1.0 = 2^16
     output logic         sr_en, output logic [7:0] sr_addr,
     input  logic [127:0] sr_data,          // two cycles after sr_en
     output logic         done,             // pulse: results valid until the next start
     output logic [63:0]  path_delay,       // path p at [16p+15:16p], strongest path first
     output logic [143:0] path_phase,       // path p, antenna a (1 to 3) at [36p+12(a-1)+11 : 36p+12(a-1)]
     output logic [31:0]  path_amp          // path p at [8p+7:8p]
   );

The register block has a ``clk_reg`` side (``reg_block``) and a ``clk_core``
side (``reg_core_port``), joined only by the crossing signals of the
handshakes. The core side provides ``cfg_loaded`` and ``cfg_desc`` to
``hop_ingest`` and takes the status that the register map returns.

SRAM wrapper
~~~~~~~~~~~~

.. code-block:: systemverilog

   module sram_256x128 (
     input  logic         clk, test_se,
     input  logic         ce, we, input logic [7:0] addr,
     input  logic [127:0] wdata,
     output logic [127:0] rdata,            // macro output, cycle after the read
     input  logic         bist_sel,
     input  logic         bist_ce, bist_we, input logic [7:0] bist_addr,
     input  logic [1:0]   bist_pattern,     // 0 zeros, 1 ones, 2 checkerboard, 3 inverse
     input  logic         bist_check,       // compare this read
     output logic         bist_mismatch     // two cycles after a checked read
   );

The wrapper's clock gate passes the macro clock only in a cycle with an
access. In BIST mode (``bist_sel``) the BIST port drives the macro, and the
write data and the expected read data are the pattern: all zeros, all ones,
or alternating bits that start with 0 (pattern 2) or 1 (pattern 3) at an
even address and invert at an odd address.
