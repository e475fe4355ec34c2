// clk_core side of the configuration and status handshakes
// A new configuration toggle from the register side loads the 23-bit word
// into cfg_desc and raises cfg_loaded. cfg_loaded stays low from a core reset
// until a word arrives, and the register side resends while it sees it low.
// During a core reset, and for the three cycles a toggle needs to cross,
// the toggle is taken as it stands and nothing is loaded, so the first word
// after a reset is always one that the register side sent after it. The
// same hold covers a register-side reset, four cycles late at both ends. Status (set count, index
// error count, busy, BIST result) is sent back whenever it changes, and again
// after either side leaves reset.
module reg_core_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_se,
  input  logic        reg_rst,
  input  logic        cfg_toggle,
  input  logic [22:0] cfg_word,
  output logic        cfg_echo,
  output logic        cfg_loaded,
  output logic [39:0] cfg_desc,
  input  logic        busy,
  input  logic        set_sent,
  input  logic        set_index_error,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  output logic        status_toggle,
  output logic [23:0] status_word,
  input  logic        status_echo
);

  logic        reg_in_reset;
  logic        cfg_toggle_sync;
  logic        status_echo_sync;
  logic        link_rst;
  logic [2:0]  reset_tail;
  logic [3:0]  reg_reset_late;
  logic        cfg_hold;
  logic        cfg_arrival;

  logic [22:0] cfg_fields;
  logic [15:0] set_count;
  logic [3:0]  error_count;
  logic [22:0] status_live;
  logic        status_idle;
  logic        status_changed;
  logic        status_pending;
  logic        status_send;
  logic        fresh;
  logic [5:0]  settle;
  logic [3:0]  error_reference;

  logic        unit_enable;
  logic        gated_clk;

  // Crossings from the register side, free of this side's reset
  sync_bit u_reg_rst_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (reg_rst),
    .sync_out (reg_in_reset)
  );

  sync_bit u_cfg_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_toggle),
    .sync_out (cfg_toggle_sync)
  );

  sync_bit u_status_echo_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (status_echo),
    .sync_out (status_echo_sync)
  );

  // A register-side reset clears the status handshake on this side too.
  assign link_rst    = rst | reg_in_reset;
  assign cfg_hold    = rst | (|reset_tail) | reg_reset_late[3];
  assign cfg_arrival = ~cfg_hold & (cfg_toggle_sync != cfg_echo);

  // Status snapshot
  assign status_live    = {mbist_fail, mbist_done, busy, error_count, set_count};
  assign status_idle    = status_echo_sync == status_toggle;
  assign status_changed = status_live != status_word[22:0];
  assign status_send    = ~link_rst & (settle == 6'd0) & status_idle & (status_changed | status_pending);
  assign error_reference = fresh ? 4'd0 : status_word[19:16];

  // Unit clock
  assign unit_enable = link_rst | (|reset_tail) | (|reg_reset_late) | (settle != 6'd0) | (cfg_toggle_sync != cfg_echo) | set_sent
                     | set_index_error | status_send;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Configuration receive. The echo follows the toggle while the word is held
  // off too, so a toggle that moved before the reset ended never loads.
  // The register side can send a word in the clk_reg cycle in which its reset
  // rises, and can move the toggle one clk_reg cycle (over nine core cycles)
  // later at the earliest, so its reset holds off loads only four cycles
  // after it is seen here, and for four cycles after it ends.
  always_ff @(posedge gated_clk) begin
    reset_tail     <= {reset_tail[1:0], rst};
    reg_reset_late <= {reg_reset_late[2:0], reg_in_reset};
    cfg_echo       <= cfg_toggle_sync;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
    end else if (cfg_arrival) begin
      cfg_loaded <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cfg_fields <= {16'h0400, 3'd5, 2'd3, 1'b1, 1'b1};
    end else if (cfg_arrival) begin
      cfg_fields <= cfg_word;
    end
  end

  assign cfg_desc = {1'b0, cfg_fields, 16'd0};

  // Counters. Index errors between two status words count once, so the
  // count is never more than one ahead of the last word sent (of zero before
  // the first word after a reset), and the register side can never miss a
  // change by wrap-around.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      set_count <= '0;
    end else if (set_sent) begin
      set_count <= set_count + 16'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_count <= '0;
    end else if (set_index_error && error_count == error_reference) begin
      error_count <= error_count + 4'd1;
    end
  end

  // Status send. A core reset leaves status_toggle alone, because a toggle
  // moved outside the handshake can form a pulse shorter than a clk_reg
  // period, which the register side may miss while it takes the echo of the
  // pulse as an answer. Only a register-side reset clears it, and the register
  // side takes nothing then nor for four cycles after. Its echo of the old value can still be on its
  // way back for up to four clk_reg and three core cycles (about 43 ns), so no
  // word is sent until 63 core cycles (66 ns) after either reset.
  always_ff @(posedge gated_clk) begin
    if (link_rst) begin
      settle <= 6'd63;
    end else if (settle != 6'd0) begin
      settle <= settle - 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reg_in_reset) begin
      status_toggle  <= 1'b0;
      status_pending <= 1'b1;
    end else if (rst) begin
      status_pending <= 1'b1;
    end else if (status_send) begin
      status_toggle  <= ~status_toggle;
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else if (status_send) begin
      fresh <= 1'b0;
    end
  end

  // The word changes only with a send, never in reset, so it is always stable
  // when the register side takes it.
  always_ff @(posedge gated_clk) begin
    if (status_send) begin
      status_word <= {fresh, status_live};
    end
  end

endmodule
